============================
toadflax-rxdsp specification
============================

toadflax-rxdsp is the receive equalizer and detector for one wavelength of a 200G
short-reach optical link. The ADC delivers Stokes-vector samples of two PAM4 tributaries
at 13.28 GBd. The block cuts this stream into blocks of 256 symbols and hands each block,
with 16 symbols before it and 32 after it, to one of sixteen identical tiles
(``rxdsp_tile``). A tile rotates the samples into the two tributaries, equalizes each one
and decides it with a 4-state Viterbi detector. The top (``rxdsp_top``) puts the decisions
back in block order and sends them to the FEC decoder as 64-bit words. Firmware loads the
coefficients over AXI4-Lite, and a new set takes effect at a block boundary.

Everything runs on the 1.0 GHz core clock ``clk``, except the AXI4-Lite slave, which runs on
``axi_clk`` at 500 MHz, divided from ``clk`` in step with the SoC. The block is built in the
ASAP7 PDK with sixteen tile instances and twelve 128 x 64 two-port SRAMs at the top.
Both levels also come in a 1.1 GHz speed grade with the same outline and pins (section Speed
grades).

The ports, the beat and word formats and the registers are listed in the interface
description.

Function
========

Data flow
---------

The ADC delivers one beat per cycle in which ``adc_valid`` is high. A beat holds 16
symbol-spaced samples, and each sample holds the three Stokes components S1, S2 and S3 as
signed 6-bit numbers. There is no back-pressure.

The top writes every beat into a ring of 256 beats and counts them from the end of the core
reset (beat 0 is the first beat taken after the reset). Block n is beats 16n to 16n+15. Its
window adds the lead beat 16n-1 before it and the trail beats 16n+16 and 16n+17 after it, so
a tile reads 19 beats (304 symbols) for 256 decisions. Block 0 has a zero beat as its lead.
Tile k decodes the blocks with n mod 16 = k.

A tile processes one symbol per cycle through these stages:

1. a rotation that forms the two tributaries from S1, S2 and S3,
2. a ``FFE_TAPS``-tap FFE for each tributary,
3. a tentative PAM4 slicer on each FFE output,
4. crosstalk cancellation, which subtracts a multiple of the other tributary's tentative
   decision,
5. a 1 + aD post-filter,
6. per tributary, a 4-state memory-one Viterbi detector with absolute-difference branch
   metrics, 8-bit modulo path metrics and 24-deep register-exchange survivors.

The tile packs 16 decisions of both tributaries into one 64-bit word. The top collects the
words in a decision buffer and sends each block to the FEC decoder as a burst of 16 words.

A block's decisions depend only on its own 304 symbols and on its coefficient set. The FFE
delay line, the post-filter memory, the path metrics and the survivors all start afresh at
every block.

Number formats
--------------

============================  =============================================================
Quantity                      Format
============================  =============================================================
Stokes sample                 signed 6-bit, -32 to 31
Coefficient                   signed 8-bit with six fraction bits (Q1.6), value c/64
Stage outputs r, y, z, w      signed 8-bit, -128 to 127
Expected level e              signed 8-bit
Branch metric                 unsigned 6-bit, 0 to 63
Path metric                   unsigned 8-bit, modulo 256
Decision                      2-bit symbol code, 0 to 3
============================  =============================================================

Every stage forms a sum of integer terms and coefficient products in units of 1/64. The sum
is then rounded to an integer, with halves rounded away from zero, and saturated to
-128..127. In the formulas below, rnd(v) is v/64 rounded that way and sat8 is the
saturation. For example, a sum of 96 gives 2, -96 gives -2, 95 gives 1 and 8224 gives 127.

The PAM4 levels are L = (-48, -16, 16, 48) for the codes 0 to 3.

Tile arithmetic
---------------

The window positions are p = 0 to 303. Positions 0 to 15 hold the lead beat, 16 to 271 the
block and 272 to 303 the trail beats. Block symbol s sits at p = s + 16. The index t is the
tributary (0 or 1), N is ``FFE_TAPS`` and M = (N - 1)/2.

1. Rotation. r_t[p] = sat8(rnd(R_t[0] S1[p] + R_t[1] S2[p] + R_t[2] S3[p])).
2. FFE. y_t[p] = sat8(rnd(sum over k of F_t[k] r_t[p + M - k])), with r_t[q] = 0 for q < 0.
   Tap 0 takes the newest sample and tap M the main cursor.
3. Tentative slicer on the FFE output. D(v) is 48 for v >= 32, 16 for 0 <= v < 32, -16 for
   -32 <= v < 0 and -48 for v < -32. Note that -32 gives -16 and 0 gives 16.
4. Crosstalk. z_t[p] = sat8(rnd(64 y_t[p] - X_t D(y_(1-t)[p]))).
5. Post-filter. w_t[p] = sat8(rnd(64 z_t[p] + A_t z_t[p-1])), with z_t[-1] = 0.
6. Expected levels and branch metrics. For the previous code a and the current code b,
   e_t(a, b) = sat8(rnd(64 L[b] + A_t L[a])) and m_t[p](a, b) = min(abs(w_t[p] - e_t(a, b)), 63).
7. Add-compare-select. The state is the current code. All path metrics start at 0 at every
   block. For each state b the candidates are cand[a] = (P[p-1][a] + m[p](a, b)) mod 256.
   A metric u is smaller than v when (u - v) mod 256 >= 128. The winner a* is the lowest a
   with no other candidate smaller than its own. P[p][b] = cand[a*].
8. Survivors. S[p][b] holds the 24 newest codes of the winning path into state b. It is
   S[p-1][a*] with its oldest entry dropped and b appended. Survivors start as zeros at every
   block.
9. Decisions. The code for position p - 23 is the oldest entry of S[p][0]. Block symbol s is
   therefore decided at step s + 39, and the block's decisions come from steps 39 to 294.

The order of steps 3 to 5 matters. The tentative decisions come from the FFE outputs, the
crosstalk is subtracted next, and the post-filter comes last. Slicing after the post-filter
gives different decisions (see the design review, case S1).

Step 9 needs FFE outputs up to p = 294 and therefore rotated samples up to p = 294 + M, which
lie in the second trail beat. A block's last word can only be decided once that beat has
arrived.

Path metric width
-----------------

Eight bits are enough because the spread of the path metrics is bounded. No candidate is below
the smallest P[p-1], and for every state b the candidate from that smallest state is at most 63
above it. Every P[p][b] therefore lies within 63 of the smallest P[p-1]. The spread of the path metrics is
therefore at most 63, and the spread of the candidates at most 63 + 63 = 126. Two numbers whose
true difference is below 128 compare correctly modulo 256, so the modulo compare always picks
the same winner as an unbounded one. The reference model checks this at every step.

Decision word
-------------

Word i (0 to 15) of a block holds block symbols 16i to 16i+15, with the codes of both
tributaries. The bit layout is given in the interface description.

Coefficients
============

Index map
---------

A set has C = 10 + 2N coefficients. The RTL is built with ``FFE_TAPS`` = 11, which gives
M = 5 and C = 32.

==================  ==========  ================================  ==========================
Index               N = 11      Coefficient                       Default
==================  ==========  ================================  ==========================
0, 1, 2             0 to 2      R0 (rotation row of tributary 0)  64, 0, 0
3, 4, 5             3 to 5      R1 (rotation row of tributary 1)  0, 64, 0
6 to 6+N-1          6 to 16     F0[0] to F0[N-1]                  64 at F0[M] (index 11)
6+N to 6+2N-1       17 to 27    F1[0] to F1[N-1]                  64 at F1[M] (index 22)
6+2N, 6+2N+1        28, 29      A0, A1 (post-filter)              0, 0
6+2N+2, 6+2N+3      30, 31      X0, X1 (crosstalk)                0, 0
==================  ==========  ================================  ==========================

The FFE taps that the table does not name default to 0.

The rotation rows act on S1, S2 and S3 in that order. The defaults pass S1 to tributary 0
and S2 to tributary 1 without equalization. They hold after ``rst_n`` in the shadow
registers and in every tile.

Loading a set
-------------

You write the coefficients into the shadow registers (COEF) over AXI4-Lite, then write 1 to
APPLY. The shadow registers can be read back at any time.

An apply runs as follows:

1. The APPLY write is answered OKAY at once and STATUS bit 0 (busy) is set.
2. The core domain takes a snapshot of the shadow set and streams it to every tile over the
   coefficient port, one coefficient per cycle (``coef_write`` with ``coef_index`` 0 to C-1),
   then pulses ``coef_apply``. The tiles store the stream in their pending registers.
3. ``coef_apply`` travels through the same broadcast stages as ``beat_first``. A block whose
   ``beat_first`` leaves the dispatcher in the same cycle as ``coef_apply`` or later takes
   the new set. Inside a tile, ``coef_apply`` arms the apply, and the next ``beat_first``
   that reaches the tile's port register in the same cycle or later carries the apply bit
   with that block's start marker.
4. Every stage that uses a coefficient (rotation, FFE, crosstalk and post-filter, expected
   levels) keeps its own active copy and loads it from the pending registers exactly when a
   marker with the apply bit passes it. Every block therefore sees one set from its first
   stage to its last.
5. The top counts the sixteen block starts that take the new set, one in each tile, waits
   until the last of these markers has passed the tile's last coefficient stage, and clears
   busy.

Because the blocks start in order, every block before the first one that takes the new set
is decoded with the old set, and every block from it on with the new one. The tile ignores a
``coef_write`` whose index is C or more.

Rules during an apply
---------------------

* An APPLY write while busy is answered SLVERR and changes nothing.
* COEF writes while busy are accepted and answered OKAY. They change the shadow registers
  only and take effect with the next apply.
* Busy clears only after sixteen blocks have started. At the sustained rate that takes about
  304 cycles after the C cycles of the stream, plus the latencies in the section Latencies
  fixed by the RTL. If the ADC stops, busy stays set until enough beats arrive or ``rst_n`` is
  asserted.
* The snapshot, the loader, the block count and busy live in the core domain and are reset
  only by ``rst_n``. An apply whose APPLY write was accepted completes even if ``axi_rst_n``
  is asserted before it ends, although the reset may drop the OKAY response.
* In functional mode, STATUS bit 0 is set in time for every STATUS read and every APPLY write
  accepted after the OKAY response, so a second APPLY sent straight after the first gets
  SLVERR.
* The pending registers in the tiles never change while a marker with the apply bit is on its
  way through a tile, because the next stream can only start after busy has cleared.

Beat schedule
=============

Throughput
----------

The ADC runs at 13.28 GBd, which is 13.28 symbols per tributary per cycle or 0.83 beats per
cycle. The block must sustain 13.4 symbols per tributary per cycle (the block implementation
specification, section Function).

A tile spends exactly 304 cycles on a block, one per window symbol, and starts its next block
in the slot right after its last beat. Sixteen tiles therefore decode

  16 x 256 / 304 = 13.47 symbols per tributary per cycle,

which is 0.5 % above the requirement. No cycle may be lost between blocks. A tile starts only
in its own slot, so one lost cycle would cost a whole slot of 16 cycles, and
16 x 256 / 320 = 12.8 is below both 13.4 and the ADC's 13.28. The delay-line clear, the path
metric start and the coefficient switch all travel with the block-start marker for this
reason.

Broadcast frame
---------------

The broadcast runs a fixed frame of 16 cycles, and frame cycle k belongs to tile k. In its
slot a tile receives the next beat of its block only if that beat has already been written
into the ring. Otherwise it receives nothing, its symbol-valid flag stays low, and every
stage that holds state (FFE delay line, post-filter memory, path metrics, survivors, word
packer) keeps its contents until the beat arrives.

A block starts, with its lead beat sent together with ``beat_first``, in its tile's slot once
all of these hold:

* its lead beat is in the ring (block 0 waits for beat 0),
* block n-1 has started,
* the tile has sent the last beat of its previous block.

Blocks therefore start and finish in order. A tile receives beats only in its own frame cycle,
so the beats of one tile are always a whole number of frames apart. The tile's word packer
relies on this, as the interface description states for the tile's ports.

Ring size and the burst bound
-----------------------------

Beat b is written to ring word b mod 256, which is word (b mod 256)/2 of bank b mod 2. Each
bank is five SRAMs side by side (320 bits), of which a beat uses bits 0 to 287.

The sustained rate of 13.4 symbols per cycle is 13.4 / 16 = 0.8375 beats per cycle. At that
rate a tile's blocks arrive 256 / 0.8375 = 305.7 cycles apart, and the tile needs 304, so it is
free when its next lead beat arrives. A burst brings lead beats sooner, and their blocks then
wait for their tiles.

The ADC stream must meet this burst bound:

  In every window of W consecutive cycles, ``adc_valid`` is high in at most
  0.8375 W + 16 cycles.

Beat x+256 reuses the word of beat x, so it must be written after the last read of beat x. In
the RTL the ring's write-to-read latency d is 3 cycles: a beat written into the ring at one edge
is read at the third edge after it at the earliest. A tile reads in its slot, at the first slot
that the schedule above allows, so every read waits for one of these:

* its own beat, and comes at most d + 15 = 18 cycles after that beat is written;
* the tile's read of the previous beat of the same block, 16 cycles earlier;
* for a lead beat, the tile's last read of its previous block, 16 cycles earlier;
* for a lead beat, the start of the previous block, 1 cycle earlier.

Follow the last read of beat x back through these causes to a read that waited for its own beat
y. Up to the start of x's block the chain advances by at least 16 x 16 / 304 = 0.8421 beats a
cycle: a tile's whole block and its next start take 256 beats in 304 cycles (a part of a block,
from its read i, 256 - i beats in 304 - 16i cycles), and a start 1 cycle after the previous
block's start 16 beats. What remains are at most 18 reads after the lead in x's own block, of 16
cycles and one beat each. With j such reads and C cycles of block steps, the last read of x
comes at most 18 + 16j + C cycles after beat y is written, and x - y is at least j + 0.8421 C.
Under the bound, the x - y + 257 beats from y to x+256 span at least (x - y + 241) / 0.8375
cycles, which is at least (j + 241) / 0.8375 + C. Beat x+256 is therefore written at least
(j + 241) / 0.8375 - 19 - 16j >= 2.25 cycles after the last read of beat x, that is at least 3
edges after it. Block 0, whose lead is a zero beat, reads one beat fewer after its start, which
costs 1 / 0.8375 = 1.2 cycles: there the margin is at least 1.06 cycles, and beat 273 is written
at least 2 edges after the last read of beat 17.

This is the margin that the bound leaves, and the greedy stream of the bound uses it up. With
``adc_valid`` high in every cycle that the bound allows from the end of the reset (98 beats on
consecutive cycles, then 0.8375 beats per cycle), worked through the schedule above at the
worst of the frame's 16 phases, beat 17 is read for the last time 2 cycles before beat 273 is
written, and the ring then holds 255 beats that unfinished blocks still need, one word short of
full. Its blocks wait for their tiles, so block 16's second trail beat is read 302 cycles after
it is written. The same stream under a bound of 0.8375 W + 17 to 19 overflows, depending on
the phase.

The sixteen tiles take at most 16 x 16 / 304 = 0.8421 beats per cycle (13.47 symbols per
tributary per cycle), and a stream at any long-term rate up to that figure is decoded as fast
as it arrives. The burst bound above is the only guarantee against overflow, however. A stream
between 0.8375 and 0.8421 beats per cycle exceeds it in long windows, and no burst limit is
derived here for such a stream. The testbench's ``workload`` run uses one on purpose, so that
every tile is kept busy. It sends 85 beats in every 101 cycles and, once all sixteen tiles have
started, one burst of 48 beats on consecutive cycles. In that run the stream exceeded the
67/80 W bound by up to 27.6 beats, the overflow bit stayed clear, and blocks 64 to 240 left at
13.474 symbols per tributary per cycle.

A gap in ``adc_valid`` of any length only stalls the tiles. A tile that finds its next beat
missing waits for its next slot with its pipeline held, and its decisions are the same as
without the gap. A gap earns no credit, since the burst bound applies to every window. When
the stream stops, the blocks whose second trail beat has not arrived stay unfinished, and
their decisions wait.

Ring overflow
-------------

If a beat arrives whose ring word still holds a beat that an unfinished block has yet to read,
the top sets STATUS bit 1. The bit is sticky until ``rst_n``. The decisions are not valid from
that point until ``rst_n``, and you must discard them. A stream within the burst bound never
sets the bit.

Decision buffer
===============

Each tile sends its 16 words per block in order, as one-cycle ``dec_valid`` pulses. A word
leaves in the cycle in which the tile's phase counter has a fixed value, so every tile answers
at its own phase of the 16-cycle frame and no two words collide. A word waits at most 15
cycles for its phase.

The top writes the merged stream into two decision SRAMs that hold 256 words, one region of
16 words for each tile. Word i of a block from tile k goes to address 16k + i. Block n is read
out as a burst of 16 ``fec_valid`` cycles, word 0 first, once all its words are written and
the burst of block n-1 has been sent. A burst that waits for the previous one follows it with
no idle cycle. For every tile column the broadcast and the merge
together take 9 cycles, so tile k's words reach the buffer when the frame count is k + 9
(mod 16), and two tiles never write in the same cycle.

Margin against overwrite
------------------------

Tile k writes block n+16 into the region of block n, so block n's burst must read each word
before the tile writes the same word again. At full rate, word i of block n leaves the tile
16 cycles after word i-1, because each word needs 16 more symbols. The last word of block n
and the first word of block n+16 are therefore 304 - 240 = 64 cycles apart. Both wait the same
time for the tile's phase, since 304 and 16 are multiples of 16.

Let the last word of block n reach the end of the merge in cycle y. With no other burst
running, the buffer reads word 0 in cycle y + 3 and word 15 in cycle y + 18, and ``fec_valid``
is high from cycle y + 5 to y + 20. Word 0 of block n+16 reaches the end of the merge in cycle
y + 64 and is written into its SRAM at the end of cycle y + 65. That is 62 cycles after word 0
was read and 47 cycles after the burst's last read.

A burst that waits behind the bursts of earlier blocks spends this margin. That happens when
blocks finish less than 16 cycles apart, which needs a backlog of blocks waiting for their
tiles. A burst that waits w cycles keeps 47 - w cycles. This document does not bound that wait.
The testbench compares every word of the sustained workload with the model, which catches an
overwrite.

Resets
======

The block has two reset inputs, both active low and asynchronous to the block. Each domain
synchronizes them with two flops and then resets synchronously, because no ASAP7 scan flop has
an asynchronous reset. ``axi_clk`` keeps running through every reset. The tiles take a
registered copy of the core reset from the spine.

==================  ==============================================  ===========================================
Reset               Clears                                          Keeps
==================  ==============================================  ===========================================
``rst_n``           Both domains: shadow registers (to defaults),   The pass-through registers, the axi_clk
                    AXI slave, ring and dispatch state, apply       divider, the SRAM contents (which are never
                    loader and busy, overflow bit, decision         read before they are written again)
                    buffer and FEC output state, every tile
                    (pending and active coefficients to defaults,
                    pipeline valids, armed apply)
``axi_rst_n``       The AXI domain only: shadow registers (to       The core domain: ring, tiles and their active
                    defaults) and the AXI slave                     and pending coefficients, an apply in flight,
                                                                    busy, the overflow bit
==================  ==============================================  ===========================================

While the AXI domain is in reset (from either input, after its synchronizer), every AXI ready
and valid output is low, from the third ``axi_clk`` edge that sees the reset input low. The
interface description gives the fate of a transfer that meets a reset. While the core is in
reset, ``adc_valid`` is ignored. If R is the first ``clk`` edge that sees ``rst_n`` high again,
beat 0 is the first beat taken at edge R + 2 or later.

``fec_valid`` is held low from the tenth ``clk`` edge after the first edge that sees ``rst_n``
low, because the decision buffer takes the last column's copy of the reset. With a reset of
the minimum length, a FEC burst under way can therefore continue for 2 cycles after
``rst_n`` is released.

Minimum length
--------------

Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``axi_rst_n`` low for at least 4
``axi_clk`` cycles (8 ``clk`` cycles). The slowest synchronizer that samples either reset runs
on ``axi_clk``, whose period is 2 ns. A low that spans two of its edges is caught cleanly even if
the first edge goes metastable, and the rest of the length keeps the synchronized reset active
for at least one full cycle in every domain. One active edge clears every reset register,
including the registered copy in the tiles, which only delays it. ``axi_clk_phase`` must keep
toggling during the reset, because ``axi_clk`` is derived from it.

Clocks and modes
================

``clk`` is the 1.0 GHz core clock at both levels (1.1 GHz in the 1.1 GHz grade, section Speed
grades). The SoC divides the same clock for its AXI4-Lite master and tells the block its phase
on ``axi_clk_phase``, which is high in the ``clk`` cycle before each rising edge of the SoC's
500 MHz clock. A register at the west end of the spine (``axi_div_q``, without reset) loads
``axi_clk_phase`` at every ``clk`` edge, so it rises together with the SoC's clock. A clock mux
selects ``clk`` in test mode and ``axi_div_q`` otherwise, and its output is ``axi_clk``. The
AXI4-Lite ports are timed against ``axi_clk``. Paths between ``clk`` and ``axi_clk`` are
ordinary synchronous paths.

Core skew is held to 100 ps across the hierarchy at both corners, and that includes the
``axi_clk`` registers. The divider register takes its clock from an early point of the tree
so that ``axi_clk`` meets the same limit.

================  ==============  ==============  ============  ================================
Mode              ``test_mode``   ``scan_en``     ``clk``       ``axi_clk``
================  ==============  ==============  ============  ================================
func              0               0               1.0 GHz       500 MHz, from ``axi_div_q``
shift             1               1               100 MHz       ``clk``
================  ==============  ==============  ============  ================================

The mux is switched by ``test_mode`` alone, so ``axi_clk`` is ``clk`` whenever ``test_mode`` is
high, also with ``scan_en`` low. The AXI4-Lite slave then runs at the ``clk`` rate, and each
handshake and response step that the interface description gives in ``axi_clk`` cycles takes
one ``clk`` cycle.

Every functional flop is a scan flop. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind a
wrapper. The top's gates take ``scan_en`` as their scan enable, and the tiles' gates take
``scan_en`` or ``test_mode``. While ``scan_en`` is high every clock gate is open, so a register
behind a gate loads at every ``clk`` edge even when its gate enable is low. With ``test_mode``
high and ``scan_en`` low, every tile's gates are open too, while the top's follow their
enables, so in that state the decisions and the FEC words are not valid. Each tile has four
scan chains. Top chain c runs from ``scan_in[c]`` through the four chains of tile c
in order and then through a share of the top's own flops to ``scan_out[c]``. The chain lengths
are listed with the latencies below.
Every stage of a chain inverts, because the kit's scan flop (SDFH) has only a QN output, so a
bit shifted through a chain is inverted once per flop.

Memories
========

All twelve SRAMs are the PDK's ``fakeregfile_128x64`` (one read and one write port,
128 words of 64 bits, 8.36 x 33.6 um) behind the wrapper ``sram_2p_128x64``, with both clocks
tied to ``clk``. Read data appears after the ``rclk`` edge at which ``ren_in`` was high and
holds until the next read. A write stores the bits whose mask bit is 1. A read and a write of
the same word at the same edge return the old word, and the design never relies on that case.

The macro has only a typical Liberty view and no GDS. Its timing is derated by 10 %, and
every figure that rests on it (read access 218 ps, power about 5.4 mW) is an estimate.

Gated memory clocks
-------------------

The Liberty view puts the macro's energy on its clock pins (1.345 pJ for each edge of
``rclk`` and of ``wclk``), so a macro whose clocks run in every cycle draws about 5.4 mW
whether it is used or not. The top ``rxdsp_top_lp`` therefore builds every SRAM from the
wrapper ``sram_2p_128x64_gated``, which has a clock gate (ICGx4) in front of each clock pin.
``rclk`` is enabled by the macro's read enable and ``wclk`` by its write enable, so each pin
sees an edge only in a cycle that uses its port. The gates' ``SE`` pins are on ``scan_en``,
so every gate is open while shifting. The enables come from registers, or from one gate
after a register, and settle well before the gate's clock edge.

The gates change no output, because the macro keeps its read data until the next read and
ignores an edge with its enable low. That rests on the project's macro model: the read arc
of the kit's Liberty view has no ``when`` condition, so the view itself does not state it.
The function, the register map and INFO (0x0110200B) are those of release 1.4, and only
the hand-off manifest tells the two 1.0 GHz tops apart.

In the workload a ring SRAM is read in about 0.5 and written in about 0.42 of the cycles,
and a decision SRAM is written and read in about 0.42 of them. Over the locked bench's
workload, which starts and ends idle, each macro then draws 2.1 to 2.4 mW.

Gated tile registers
--------------------

The tile ``rxdsp_tile_lp`` clocks three groups of registers only in the cycles in which they
take a value. Each group has its own clock gates behind the wrapper, with ``scan_en`` or
``test_mode`` as their test enable like the tile's other gates, so every group shifts and
captures as before in test.

====================================  ========  ============================  =====================
Registers                             Bits      Gate enable                   Loads in the workload
====================================  ========  ============================  =====================
``beat_data_q``, four gates of 72     288       ``beat_valid`` at the port    5.5 % of cycles
``level_q`` of each detector          2 x 128   ``take_alpha`` or reset       reset and applies
``word_q`` of the packer              64        ``word_done``                 4.6 % of cycles
====================================  ========  ============================  =====================

The function at the tile's ports is release 1.0's, cycle for cycle. The port register is read
only by the input stage's gated copy, which loads one cycle after ``beat_valid``, when the port
register holds that beat. The port register loaded in every cycle before, so an open gate in
test gives the same load. The level tables and the decision word keep their enables in the
register as well, so an open gate in test changes nothing. The input stage keeps its own copy
of the beat, because with beats sixteen cycles apart it emits the previous beat's last symbol
at the edge at which the port register has already taken the next beat. Each quarter of the
port register has its own gate, so that no gate's branch of the clock tree spans the whole
pin edge.

The tile's hold cells, most of which delay ``beat_data`` and ``dac_in_data`` and switch with
the broadcast and the pass-through in every cycle, are ``HB1xp67`` cells of the same threshold
voltage. Their delay is within 6 % of ``BUFx2``'s at every corner for 57 % of its power. The
scan links are not gated. Their hold cells draw 0.019 mW in the released tile, less than an AND
gate on each link would draw from the flops' switching outputs.

Floorplan
=========

The top is a long rectangle. Two rows of eight tiles flank a spine that runs west to east. The
north row (``u_tile_0`` to ``u_tile_7``, west to east) is placed in R0 with its spine edge
facing south, and the south row (``u_tile_8`` to ``u_tile_15``) is mirrored (MX). The spine
holds, from the west, the ADC and AXI4-Lite pins and registers, the clock divider and reset
synchronizers, the ten ring SRAMs in five back-to-back pairs, the dispatcher, the broadcast
pipeline with a register bank every one or two tile pitches, the decision merge, the two
decision SRAMs and the FEC output registers and pins. The pass-through pins sit on the west and
east die edges level with each row.

Sizes
-----

============================  =================================================================
Item                          Value and derivation
============================  =================================================================
Tile cells                    about 29,000 placed, set by ``FFE_TAPS``
Tile area                     29,000 x 0.11 um2 / 0.58 = 5,500 um2
Tile outline                  105 x 52 um (about 2:1, 58 % utilization)
Channels                      10 um planned, 12 um at most
Die width                     8 x 105 + 7 x 10 = 910 um of tiles, about 930 um with the ends
Die height                    2 x 52 um of tiles and a spine of about 56 um, about 160 um
Top cells                     about 16,000 placed, with the 12 SRAMs
============================  =================================================================

These are the sizes of the plan, and the 0.11 um2 per placed cell is an estimate. The tile
synthesizes to 15,987 cells at ``FFE_TAPS`` = 11 and finishes at 18,882 cells (run T10), so the
outline is derived from the netlist instead (the tile physical design, section Size). The tile
is routed on M1 to M6, with its power grid and pins up to M6. The top routes signals on M1 to
M7 and carries power on M8 and M9, with M7 straps over the tiles to reach their M6 grid.

Inside a tile, the beat and decision registers run along the spine edge under their pins, and
the clock pin sits at the middle of that edge. The FFE slices of the two tributaries lie side by
side away from the spine, with the rotation before them and the post-filter, ACS and survivors
after them. The pass-through flops form a column beside the west pins, and their wires use a
reserved band of horizontal tracks on the far side beside the FFE. The slice script places the
FFE delay line and coefficients, the path metrics, the survivors and the pass-through flops at
computed sites in bit order, and each of them must stay within 2 um of its site in the routed
tile.

Port budgets
------------

The top's port delays are the specification's (the block implementation specification,
section Targets). Every port is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.
The budgets count from the mean clock arrival at the registers, and every path also carries the
30 ps setup uncertainty.

==================================  ============  ===========
Top interface                       Input         Output
==================================  ============  ===========
ADC (``adc_*``)                     500 ps
FEC (``fec_*``)                                   400 ps
Pass-through (``dac_in_*``,         550 ps        450 ps
``dac_out_*``)
AXI4-Lite (``s_axi_*``, on          800 ps        800 ps
``axi_clk``)
==================================  ============  ===========

The tile's budgets are the project's own. Every tile input is registered at the tile's edge
before any logic, and every output comes straight from a register.

=====================================  ===============  ================
Tile interface                         Inside the tile  Outside the tile
=====================================  ===============  ================
Beat, coefficient load, decisions      400 ps           600 ps
``dac_in_*``                           250 ps           750 ps
``dac_out_*``                          300 ps           700 ps
=====================================  ===============  ================

The pass-through has its own split because the first and last tiles share the period with the
top's pass-through ports. A tile-to-tile hop takes 300 + 250 + 30 ps and a short wire, about
600 ps in all. The top's ``dac_in`` path takes 550 + 250 + 30 ps plus the port buffer and the
wire to the first tile, about 860 ps. The ``dac_out`` path takes 300 + 450 + 30 ps plus the
wire to the pin, about 820 ps. With the common 600/400 split, ``dac_in`` would have left only
1000 - 550 - 400 = 50 ps for the buffer and the wire (see the design review, case R6).

Power
-----

The static IR drop must stay within 3 % per rail (the block implementation specification,
section Targets). Because the drops of the two levels add, the limit is shared as 0.8 % in the
tile and 2.2 % at the top. Each SRAM must count at least 3.5 mW. Its Liberty gives about
5.4 mW with both clocks running at 1 GHz, so nothing is added to the released tops. In
``rxdsp_top_lp`` the gated clocks bring each SRAM below 3.5 mW, so the sign-off adds one
figure to every SRAM: 3.5 mW less the lowest SRAM's own power in the workload. The ring's
SRAMs, which draw more, are then counted above 3.5 mW, which is on the safe side for the
drop. The power figure of that top includes the addition.

Speed grades
============

Both levels are also built in a 1.1 GHz speed grade. It has the function of the 1.0 GHz grade
in release 1.2, with the STATUS bit 2 that the release added by a functional ECO, and is laid
out anew with the outline, pins and pin order of the 1.0 GHz levels, so that a chip can take
the views of either grade without a change to its floorplan. The function, the interface, the
register map and every latency counted in cycles are the same in both grades. A latency in ns
scales with the period, and where the interface description gives 1.0 GHz and 500 MHz, the 1.1
GHz grade runs at 1.1 GHz and 550 MHz.

Clocks
------

=======================  ================  ====================
Item                     1.0 GHz grade     1.1 GHz grade
=======================  ================  ====================
``clk``, func            1,000 ps          909 ps (1.1 GHz)
``axi_clk``, func        2,000 ps          1,818 ps (550 MHz)
``clk``, shift           10 ns             10 ns
Setup uncertainty        30 ps             30 ps
Hold uncertainty         10 ps             10 ps
=======================  ================  ====================

``axi_clk`` is half the ``clk`` rate in both grades, so the AXI4-Lite slave runs at 550 MHz in
the 1.1 GHz grade. The tiles decode 13.47 symbols per tributary per cycle in either grade
(section Throughput). At 1.0 GHz that carries 13.47 GBd per tributary, above the link's
13.28 GBd, and at 1.1 GHz up to 14.8 GBd. The burst bound counts cycles and holds in both
grades.

AXI4-Lite master
----------------

The SoC divides its copy of the 1.1 GHz clock by two for its AXI4-Lite master, as it does at
1.0 GHz, and drives ``axi_clk_phase`` high in the ``clk`` cycle before each rising edge of that
550 MHz clock. The top's AXI4-Lite budgets stay 800 ps in and 800 ps out and count against
``axi_clk`` at 1,818 ps. The master's part of every AXI4-Lite path must therefore fit in 800 ps
of the 1,818 ps period, both from its clock edge to an ``s_axi_*`` input and from an
``s_axi_*`` output to its capture register. As for every port, the time counts from the mean
clock arrival at the block's registers. The path from the SoC's phase register, on its copy of
``clk``, to ``axi_clk_phase`` has 500 ps outside the block in both grades.

Top port budgets
----------------

The top's port budgets are those of the section Port budgets in both grades, because the delays
outside the block do not scale with the core clock. The time left inside the top shrinks with
the period:

==================  =======  =================  =================
Top interface       Outside  Inside, 1.0 GHz    Inside, 1.1 GHz
==================  =======  =================  =================
ADC, in             500 ps   470 ps             379 ps
FEC, out            400 ps   570 ps             479 ps
AXI4-Lite, in/out   800 ps   1,170 ps           988 ps
==================  =======  =================  =================

The time inside is the period less the budget and the 30 ps setup uncertainty, for example
909 - 500 - 30 = 379 ps for an ADC input. The pass-through ports keep 550 ps in and 450 ps out
and share the rest of the period with the tiles, as below.

Tile port budgets
-----------------

The tile's budgets are derived anew for 909 ps by scaling the 1.0 GHz split (600/400, 750/250
and 700/300 ps) to the period. The grade's constraints read them from
``constraints/rxdsp_tile_1100_budgets.tcl``.

===========================================  ===============  ================
Tile interface                               Inside the tile  Outside the tile
===========================================  ===============  ================
Beat, coefficient load, decisions, scan      364 ps           545 ps
``dac_in_*``                                 227 ps           682 ps
``dac_out_*``                                273 ps           636 ps
===========================================  ===============  ================

The pass-through keeps its own split for the reason given in the section Port budgets (see the
design review, case R6). A tile-to-tile hop takes 273 + 227 + 30 ps and a short wire, about
530 ps of the 909 ps period. The top's ``dac_in`` path takes 550 + 227 + 30 = 807 ps, which
leaves 102 ps for the port buffer and the wire to the first tile. The ``dac_out`` path takes
273 + 450 + 30 = 753 ps, which leaves 156 ps for the wire to the pin. Note that the split
leaves the top's ``dac_in`` only 102 ps, against 170 ps at 1.0 GHz. The common split would
leave it nothing, since 909 - 550 - 364 = -5 ps.

Margins and limits
------------------

=======================================  ================================================
Item                                     1.1 GHz grade
=======================================  ================================================
Setup at SS, the tile alone              +10 ps or better
Setup at SS and hold at FF               0 ps or better at each level and in the flat
                                         design, in both modes
Tile outline, pins and pin order         those of the 1.0 GHz tile: die 99.90 x 51.03 um,
                                         core 1,810 sites by 181 rows (97.74 x 48.87 um)
Top outline, pins and pin order          those of the 1.0 GHz top
Tile cells, taps included                55 to 61 % of the core rows, about 2,627 to
                                         2,914 um2
SLVT share                               at most 32 % at each level and with the tiles
Workload power (TT, tiles included)      at most 260 mW
Static IR drop                           0.8 % in the tile, 2.2 % at the top
Throughput                               at least 13.4 symbols per tributary per cycle
Core skew                                within 100 ps across the hierarchy
=======================================  ================================================

The tile must keep +10 ps of setup on its own rather than 0, because the same tile read 7.3 ps
less inside the top's flat timing at 1.0 GHz (+27.3 ps alone and +20.0 ps flat, run U16). The
tile keeps the 1.0 GHz core whatever its netlist's area, so its cells can grow only within the
floorplan band, to about 2,914 um2, which is 4.8 % above the 2,780 um2 of the 1.0 GHz tile (run
U16). The 228.5 mW of the 1.0 GHz grade (run U16) scaled to 1.1 GHz is 251.4 mW, inside the
power limit.

Latencies fixed by the RTL
==========================

The testbench and the apply hold-off rely on these figures. In the tile they count from E0,
the ``clk`` edge at which the tile's port register takes ``beat_first`` with a block's lead
beat. An active copy "loads at E0 + n" when the edge E0 + n writes the new set into it, and M is
(``FFE_TAPS`` - 1)/2 = 5.

Tile
----

======================================================  ======================================
Item                                                    Value
======================================================  ======================================
Phase counter                                           0 in the cycle in which the registered
                                                        ``beat_valid`` is high, then counts
                                                        every cycle modulo 16
Rotation active copy loads                              E0 + 2
FFE active copy loads                                   E0 + 5
Crosstalk active copy loads                             E0 + 8 + M (E0 + 13)
Post-filter A active copy loads                         E0 + 11 + M (E0 + 16)
Block-start marker at the detector input                the cycle after E0 + 12 + M (E0 + 17)
Expected-level table loads (last coefficient stage)     E0 + 13 + M (E0 + 18)
Marker latency, ``beat_first`` at the tile pins to the  14 + M = 19 cycles
first cycle in which the last stage holds the new set
Decision out of the detector                            4 cycles after its trellis step
Decision phase (phase counter of ``dec_valid``)         11 (the word register loads at phase
                                                        11 of the frame before, and the
                                                        pulse is armed at phase 10)
Lead beat to word 0, without stalls                     ``dec_valid`` in the cycle after
                                                        E0 + 91 (E0 + 75 for ``FFE_TAPS`` of
                                                        7 or 9), then one word every 16
                                                        cycles
Scan chains                                             four, of 813, 814, 814 and 814 flops
======================================================  ======================================

Top
---

A beat is taken from the ADC at edge A, the edge at which the capture register sees
``adc_valid`` high. "Stage 0" is the output of the ring, where a beat leaves the dispatcher
with its ``beat_first`` and where ``coef_apply`` enters the broadcast. The frame count is the
dispatcher's 16-cycle count, 0 in the cycle after edge R + 1, with R as in the table's reset
row. Tile column c holds tiles c and c + 8.

======================================================  ======================================
Item                                                    Value
======================================================  ======================================
Ring write, and earliest read (d)                       written at A + 1, read at A + 4 at the
                                                        earliest (d = 3)
ADC to stage 0                                          the cycle after A + 5 at the earliest
Tile k's slot                                           its beats are at stage 0 when the
                                                        frame count is k + 4 (mod 16)
Broadcast depth to column c                             c + 1 cycles from stage 0 to the tile
                                                        pins
Merge depth from column c                               a word at the tile pins in cycle y is
                                                        at the merge end in cycle y + 8 - c
Merge end to burst                                      word 0 read 3 cycles after the block's
                                                        last word is at the merge end,
                                                        ``fec_valid`` 2 cycles after the read
APPLY accepted to ``coef_apply`` at stage 0             34 ``clk`` edges after the ``axi_clk``
                                                        edge that completes the APPLY write
Apply drain after the sixteenth flagged block start     if the sixteenth flagged lead beat is
                                                        at stage 0 in the cycle after edge t,
                                                        busy clears at edge t + 30, a drain of
                                                        8 + (14 + M) + 2 = 29 cycles after
                                                        edge t + 1
AXI4-Lite address and data handshake                    one ``axi_clk`` cycle after the slave
                                                        sees the valid
AXI4-Lite response                                      ``bvalid`` or ``rvalid`` 2 ``clk``
                                                        cycles after the handshake
STATUS bits                                             follow the core's busy and overflow 1
                                                        to 2 ``clk`` cycles later
Overflow bit                                            set 2 cycles after the overwriting
                                                        beat is written into the ring
Reset, ``rst_n`` rising to the first beat taken         edge R + 2, R the first edge that sees
                                                        ``rst_n`` high
Reset entry, ``rst_n`` low to ``fec_valid`` low         10 ``clk`` edges
Reset entry, AXI ready and valid outputs low            3 ``axi_clk`` edges
Scan chains                                             sixteen, each the four chains of its
                                                        tile and about 300 of the top's 4,760
                                                        flops
======================================================  ======================================

The overflow bit is also set when a ring read in flight meets the overwrite of its word at the
read edge, so the design never relies on the SRAM's order of read and write.

If H is the ``axi_clk`` edge that completes the APPLY write, a block whose lead beat is taken
from the ADC at edge H + 29 or later takes the new set, because ``coef_apply`` is at stage 0
after H + 34 and a beat reaches stage 0 no sooner than 5 edges after it is taken. A lead beat
taken earlier can still take the new set if it waits for its slot. The testbench requires the
new set for every block whose lead beat arrives more than 32 cycles after the APPLY write, and
requires busy to read clear within 64 cycles of the arrival of the lead beat of the sixteenth
block with the new set.

All figures follow from the RTL source. The tile's figures, the top's ADC, slot, broadcast,
merge and burst figures and the AXI4-Lite handshake and response figures were also seen in
simulation traces of the RTL. The testbench holds the RTL to the reset figures, the apply
bounds and the AXI4-Lite response latency on every run. The APPLY-to-``coef_apply`` count, the
ring's write and read edges, the drain and the STATUS and overflow delays were read from the
RTL and not traced. The chain lengths come from the flow's scan stitch (run T10) and the
top's flop count from the top's first placement.

Reference model and test vectors
================================

``model/rxdsp_model.py`` is a bit-exact Python model of the tile arithmetic above. It decodes
one block from its 304 symbols and a coefficient set and returns the 16 decision words.
``model/selftest.py`` checks it against hand-worked values of the rounding, saturation, slicer
thresholds, modulo compare and tie rules. ``model/make_cases.py`` writes the vectors in
``tests/cases`` from a fixed seed::

  python3 model/make_cases.py --out tests/cases --taps 11
  python3 model/selftest.py
  python3 model/sensitivity.py tests/cases/short

The channel has random PAM4 symbols on both tributaries, a Stokes rotation that spreads them
over S1, S2 and S3, band-limited ISI, crosstalk, noise and short overload stretches that drive
the ADC into clipping. ``model/sensitivity.py`` reads a case back, checks that the model still
gives the expected words, and shows that each of twelve misreadings of the arithmetic (rounding,
saturation, slicer threshold, stage order, tap order, branch metric limit, tie rule, decision
depth) changes at least one block.

Each case folder holds these files, written in hex for ``$readmemh``, one item per line, most
significant digit first. The first line of each is a comment that names the generator.

==========================  =================================================================
File                        Content
==========================  =================================================================
``beats.hex``               one 288-bit beat per line (72 digits), beat 0 first
``count.hex``               number of beats, number of complete blocks B, number of sets K,
                            ``FFE_TAPS``
``coef_set<k>.hex``         C coefficients of set k (2 digits each), index 0 first
``expect_set<k>.hex``       16 words (16 digits each) for each block 0 to B-1, decoded with
                            set k
``summary.txt``             symbol error rates and counts of saturations, halves and ties
==========================  =================================================================

Block n is complete when beat 16n+17 is in the file. Set 0 is the reset defaults, set 1 is
fitted to the channel by least squares, and set 2 swaps the tributaries and has post-filter and
crosstalk values chosen so that sums saturate and products round on halves. Set 3 draws every
coefficient at random with a magnitude of at least 48 and either sign, and set 4 is its bitwise
complement, so that every bit of every coefficient takes both values across the sets and the
decisions depend on every product bit.

=========  =======  ======  =====================================
Case       Beats    B       Use
=========  =======  ======  =====================================
stream     4096     255     sustained workload, applies
short      642      40      quick runs (the first 642 beats of stream)
=========  =======  ======  =====================================
