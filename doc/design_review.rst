=============
Design review
=============

The architecture was reviewed by reading it against the block implementation specification
before any design work started. Every finding came with a concrete failing case, and the
architecture was changed for each one except R7. Cases S1 to S5 turned up later and changed
the architecture too. They are listed in the same form.

The last column names the test of the top-level testbench (run with ``+test=NAME``) or the
flow run that covers each case. "Planned" means that the test or run does not exist yet or has
not been run. The only check that has run is the reference model's sensitivity run for S1
(``python3 model/sensitivity.py tests/cases/short``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The divider restarted after the synchronized ``rst_n``, so ``axi_clk`` could rise on
       the odd ``clk`` edges while the SoC's master used the even ones. A write handshake
       seen by the master at 3 ns then finds no valid at the block's 4 ns edge and is lost,
       and the AXI4-Lite inputs keep 200 ps instead of 1.2 ns.
     - high
     - The SoC sends its clock phase on ``axi_clk_phase``, and the divider register loads it
       at every ``clk`` edge without reset.
     - ``axi_phase``, with ``rst_n`` released on each ``clk`` parity (planned). Timing of
       ``s_axi_*`` against ``axi_clk`` in both modes (planned).
   * - R2
     - ``rst_n`` stopped the divider, so no AXI flop saw an edge during the reset. A pending
       ``rvalid`` stayed high, and the master took the same response again and completed
       writes that the block never recorded.
     - high
     - ``axi_clk`` runs through every reset, each domain has its own synchronizer, and the
       AXI ready and valid outputs are low from the first cycle of a reset.
     - ``resets``, with each reset asserted in every phase of a read and a write handshake
       and an access in the first cycle after it ends (planned).
   * - R3
     - A block started once its lead beat was in the ring and then read one beat per slot.
       With the first ADC beat 200 cycles after reset, tile 0 read beats 0 to about 12 from
       words never written and sent 256 wrong decisions. A pause of more than about 14
       cycles after a lead beat, or a stream that stops mid-block, did the same.
     - high
     - A tile reads a beat only once it has been written. Otherwise it waits for its next
       slot with its pipeline held, and block 0 waits for beat 0.
     - ``late_start`` and ``gaps``, with gaps of 15 to 40 cycles mid-block and a stream that
       stops mid-block and resumes (planned).
   * - R4
     - Each stage copied the pending coefficients at the next block-start marker it saw. An
       apply that reached a tile between the marker's passage through the rotation and the
       FFE decoded a block with the old rotation and the new FFE and post-filter, in about
       40 % of applies. The hold-off also ended before the last tile's later stages had
       copied, and a shadow write during the stream sent a mixed set.
     - high
     - An apply snapshots the shadow set. Each tile samples the apply once as a block enters
       and carries an apply bit with the marker, and every stage copies only for a marker
       with that bit. The hold-off ends after the sixteenth such marker has passed the last
       stage that uses a coefficient.
     - ``apply``, with applies at every offset from 0 to 20 cycles after a block start,
       back-to-back applies and a shadow write during the stream, each block checked against
       the model (planned).
   * - R5
     - One bubble cycle per block moves a tile's next start by a whole slot of 16 cycles,
       giving 16 x 256 / 320 = 12.8 symbols per cycle, below the ADC's 13.28 and the
       required 13.4. The ring then overflows after about 530 cycles.
     - medium
     - No cycle is spent between blocks. The delay-line clear, the path-metric start and the
       coefficient switch all travel with the block-start marker.
     - ``workload``, with ``adc_valid`` between 13.4/16 and 13.47/16, an assertion that a busy
       tile starts its next block 304 cycles after the previous one, and a run longer than the
       ring's fill time with the overflow bit clear (planned).
   * - R6
     - With the common 600/400 ps tile split, the first tile's ``dac_in`` left
       1000 - 550 - 400 = 50 ps for the port driver, the port buffer and the wire to the tile,
       which fails by 10 to 25 ps at the slow corner.
     - medium
     - The pass-through has its own tile budgets, 250 ps inside for ``dac_in`` and 300 ps for
       ``dac_out``, with its flops beside the west pins.
     - Tile placement and top placement timing at the slow corner, on the top's ``dac_in``
       and ``dac_out`` paths and every tile-to-tile hop (planned).
   * - R7
     - The locked cell limits are twice the planned sizes, and the size check allows 1.5
       times that, so a tile of 87,000 cells would pass.
     - high
     - No change. The planned sizes are estimates, synthesis settings alone move a count by
       half, and a locked ceiling cannot be mended later. The tile is held to its 29,000
       cells by ``FFE_TAPS`` instead.
     - Cell count at first synthesis and placement, reported against 29,000 and 16,000
       (planned).
   * - R8
     - The sign-off's added macro power comes on top of the figure that the SRAM's Liberty
       gives, which is already about 5.4 mW at 1 GHz. Adding 3.5 mW would have counted about
       9 mW per SRAM.
     - low
     - The limits add nothing. Each SRAM must count at least 3.5 mW, and the difference is
       added only where clock gating brings its Liberty figure lower.
     - First top power run, read instance by instance (planned).
   * - S1
     - The tentative slicer sat after the 1 + aD filter, whose output carries the previous
       symbol's aD term. The crosstalk was then cancelled with decisions taken from that
       signal, and blocks decoded with non-zero post-filter and crosstalk coefficients came
       out different from the intended arithmetic.
     - high
     - Fixed. The FFE outputs are sliced, crosstalk times the other tributary's decision is
       subtracted, and the 1 + aD filter comes last.
     - Model sensitivity run, done: slicing after the post-filter changes 8 of 40 blocks with
       set 1 and 40 of 40 with set 2 of the short case. ``workload`` and ``apply`` with sets
       1 and 2 (planned).
   * - S2
     - The ``axi_clk`` registers were not held to the core skew limit, so the ordinary
       synchronous paths between ``clk`` and ``axi_clk`` could see more than 100 ps of skew
       and fail hold or setup.
     - high
     - The ``axi_clk`` registers are included in the 100 ps core skew check at both corners,
       and the divider takes its clock from an early point of the tree.
     - Top skew script (planned).
   * - S3
     - An APPLY write during the hold-off was held until busy cleared. Busy waits for sixteen
       block starts, so with the ADC idle the write response never came and the bus hung.
     - high
     - Fixed. An APPLY write while busy is answered SLVERR at once, and the bus never waits
       for ADC traffic.
     - ``apply_busy`` (planned).
   * - S4
     - The top and a tile could count a different block as the first to take an apply, when
       ``coef_apply`` and a ``beat_first`` met near the same cycle. Busy then cleared before
       the last flagged marker had passed, or a block was decoded with the wrong set.
     - high
     - Fixed. ``coef_apply`` travels through the same broadcast stages as ``beat_first``, and
       a block whose ``beat_first`` coincides with ``coef_apply`` takes the new set at the top
       and in the tile alike.
     - ``apply``, with the coinciding offset among the apply offsets (planned).
   * - S5
     - ``axi_rst_n`` during an apply could clear busy while the set was still on its way, so a
       second apply could start and a block could see a mixed set.
     - medium
     - Fixed. The snapshot, the loader, the marker count and busy live in the core domain and
       are reset only by ``rst_n``.
     - ``axi_reset_apply`` (planned).
