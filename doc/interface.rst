========================
toadflax-rxdsp interface
========================

This page lists what you see at the ports and registers of ``rxdsp_top`` and ``rxdsp_tile``.
The function, the number formats and the schedule behind them are in the specification. All
resets inside are synchronous and active low, and every output named here comes straight from a
register.

Top ports
=========

Clocks and resets
-----------------

==================  =====  =====  ==========  ====================================================
Port                Width  Dir    Clock       Meaning
==================  =====  =====  ==========  ====================================================
``clk``             1      in                 core clock, 1.0 GHz (100 MHz in shift)
``rst_n``           1      in     async       block reset, clears both domains
``axi_rst_n``       1      in     async       reset of the AXI4-Lite domain alone
``axi_clk_phase``   1      in     clk         high in the cycle before each rising edge of the
                                              SoC's 500 MHz clock
==================  =====  =====  ==========  ====================================================

Data
----

==================  =====  =====  ==========  ====================================================
Port                Width  Dir    Clock       Meaning
==================  =====  =====  ==========  ====================================================
``adc_data``        288    in     clk         one beat of 16 samples (see Beat format)
``adc_valid``       1      in     clk         ``adc_data`` holds a beat, no back-pressure
``fec_data``        64     out    clk         one decision word (see Decision word)
``fec_valid``       1      out    clk         ``fec_data`` holds a word, 16 per block in a burst
``dac_in_data``     256    in     clk         transmit data entering the pass-through
``dac_in_valid``    1      in     clk         valid of ``dac_in_data``
``dac_out_data``    256    out    clk         ``dac_in_data`` delayed by exactly 8 cycles
``dac_out_valid``   1      out    clk         ``dac_in_valid`` delayed by exactly 8 cycles
==================  =====  =====  ==========  ====================================================

AXI4-Lite slave
---------------

All AXI4-Lite ports are on ``axi_clk``. The slave follows the AXI4-Lite protocol and has no
``awprot`` or ``arprot`` inputs.

====================  =====  =====  ====================================================
Port                  Width  Dir    Meaning
====================  =====  =====  ====================================================
``s_axi_awaddr``      12     in     write byte address, bits [1:0] ignored
``s_axi_awvalid``     1      in     write address valid
``s_axi_awready``     1      out    write address ready
``s_axi_wdata``       32     in     write data
``s_axi_wstrb``       4      in     write byte strobes, only bit 0 is used
``s_axi_wvalid``      1      in     write data valid
``s_axi_wready``      1      out    write data ready
``s_axi_bresp``       2      out    write response, OKAY (0) or SLVERR (2)
``s_axi_bvalid``      1      out    write response valid
``s_axi_bready``      1      in     write response ready
``s_axi_araddr``      12     in     read byte address, bits [1:0] ignored
``s_axi_arvalid``     1      in     read address valid
``s_axi_arready``     1      out    read address ready
``s_axi_rdata``       32     out    read data
``s_axi_rresp``       2      out    read response, OKAY (0) or SLVERR (2)
``s_axi_rvalid``      1      out    read data valid
``s_axi_rready``      1      in     read data ready
====================  =====  =====  ====================================================

Test
----

==================  =====  =====  ==========  ====================================================
Port                Width  Dir    Clock       Meaning
==================  =====  =====  ==========  ====================================================
``test_mode``       1      in     static      1 selects ``clk`` as ``axi_clk``
``scan_en``         1      in     clk         shift enable, also the scan enable of every clock
                                              gate
``scan_in``         16     in     clk         scan input of top chain c at bit c
``scan_out``        16     out    clk         scan output of top chain c at bit c
==================  =====  =====  ==========  ====================================================

Tile ports
==========

Every tile port is on ``clk``. ``FFE_TAPS`` (odd, 7 to 11, default 11) is the tile's only
parameter, and the top does not override it.

====================  =====  =====  ==========================================================
Port                  Width  Dir    Meaning
====================  =====  =====  ==========================================================
``clk``               1      in     core clock
``rst_n``             1      in     synchronous reset from the top's spine copy, registered
                                    once in the tile, so the tile ignores ``beat_valid``,
                                    ``coef_write`` and ``coef_apply`` in the first cycle with
                                    ``rst_n`` high
``beat_data``         288    in     one beat, same layout as ``adc_data``
``beat_valid``        1      in     one-cycle pulse, ``beat_data`` holds a beat
``beat_first``        1      in     with ``beat_valid``, the beat is a block's lead beat
``coef_write``        1      in     write ``coef_value`` into pending[``coef_index``]
``coef_index``        5      in     coefficient index, writes at C or above are ignored
``coef_value``        8      in     coefficient, signed Q1.6
``coef_apply``        1      in     one-cycle pulse, arms an apply of the pending set
``dec_data``          64     out    one decision word
``dec_valid``         1      out    one-cycle pulse, ``dec_data`` holds a word
``dac_in_data``       128    in     pass-through input
``dac_in_valid``      1      in     pass-through valid input
``dac_out_data``      128    out    ``dac_in_data`` delayed by one register
``dac_out_valid``     1      out    ``dac_in_valid`` delayed by one register
``scan_en``           1      in     shift enable
``test_mode``         1      in     test mode
``scan_in``           4      in     scan inputs of the tile's four chains
``scan_out``          4      out    scan outputs of the tile's four chains
====================  =====  =====  ==========================================================

Beats must reach a tile in its own slot of a fixed 16-cycle frame, so any two ``beat_valid``
pulses of one tile are a multiple of 16 cycles apart. The top guarantees this. The word packer
relies on it. It holds one finished word until the decision phase, and with any other spacing
a second word can be finished and replace the first before that phase comes.

After each beat the tile feeds one symbol per cycle for 16 cycles. The tile's phase counter is
0 in the cycle in which the registered ``beat_valid`` is high and counts every cycle modulo 16.
The tile sends the 16 words of a block in order, each as a ``dec_valid`` pulse in a cycle whose
phase count is 11. The specification lists the tile's latencies (section Latencies fixed by the
RTL).

``dec_data`` holds each word from at most 15 cycles before its ``dec_valid`` pulse until the
packer finishes the next word, so it changes at most once between two pulses, and then to the
word of the next pulse. You can therefore sample it in the pulse cycle or later, up to the next
word. After ``rst_n``, ``dec_data`` is not specified until the first pulse.

Formats
=======

Beat format
-----------

A beat holds 16 samples, sample 0 oldest. Sample i is bits [18i+17:18i].

==================  ================
Bits                Component
==================  ================
[18i+5:18i]         S1, signed 6-bit
[18i+11:18i+6]      S2, signed 6-bit
[18i+17:18i+12]     S3, signed 6-bit
==================  ================

Decision word
-------------

Word i of a block holds block symbols 16i to 16i+15. Bits [2j+1:2j] are the tributary 0 code
of symbol 16i+j and bits [32+2j+1:32+2j] its tributary 1 code. Codes 0 to 3 stand for the
levels -48, -16, 16 and 48. The FEC decoder receives block n as a burst of 16 ``fec_valid``
cycles, word 0 first, in block order.

Pass-through
------------

``dac_in_data[127:0]`` and ``dac_in_valid`` pass through ``u_tile_0`` to ``u_tile_7`` to
``dac_out_data[127:0]`` and ``dac_out_valid``. ``dac_in_data[255:128]`` and a copy of
``dac_in_valid`` pass through ``u_tile_8`` to ``u_tile_15`` to ``dac_out_data[255:128]``, and
the valid copy ends at ``u_tile_15``. Each tile adds exactly one register with no reset and no
enable, and the top adds none. The pass-through is not disturbed by either reset, and it is
unknown until 8 cycles of known input have passed.

Registers
=========

The registers are on ``axi_clk`` at byte addresses, with bits [1:0] of the address ignored.
C = 10 + 2 ``FFE_TAPS``, which is 32 for the 11 taps of the RTL, so COEF[0] to COEF[31] fill
0x000 to 0x07C.

===============  =======  ======  ============  ============================================
Address          Name     Access  Reset value   Meaning
===============  =======  ======  ============  ============================================
0x000 + 4i       COEF[i]  RW      default of i  coefficient i of the shadow set, i = 0 to C-1
0x080            APPLY    WO      0             write 1 to bit 0 to apply the shadow set
0x084            STATUS   RO      0             apply busy and ring overflow
0x088            INFO     RO      see below     build parameters
===============  =======  ======  ============  ============================================

COEF[i]
  Bits [7:0] hold coefficient i as signed Q1.6, and bits [31:8] read 0. A write changes bits
  [7:0] when ``wstrb[0]`` is 1 and leaves them unchanged otherwise, and is answered OKAY in both
  cases. The reset value is the default set: 0x40 at indexes 0, 4, 6 + M and 6 + N + M (M =
  (N - 1)/2, N = ``FFE_TAPS``, so 0, 4, 11 and 22 for 11 taps) and 0 elsewhere. Both
  ``rst_n`` and ``axi_rst_n`` restore it.

APPLY
  A write with bit 0 set and ``wstrb[0]`` set requests an apply. When the block is not busy,
  the write is answered OKAY and the apply starts. While busy, every write to APPLY is answered
  SLVERR and changes nothing. A write with bit 0 clear, or with ``wstrb[0]`` clear, is answered
  OKAY and does nothing when not busy, so a write of 0 is harmless. Reads return 0 with OKAY.

STATUS
  ==== ==========  =====================================================================
  Bit  Name        Meaning
  ==== ==========  =====================================================================
  0    busy        an apply is in progress, cleared when the sixteenth block that takes
                   the new set has passed the last coefficient stage of its tile
  1    overflow    the ring overflowed, sticky until ``rst_n``, decisions not valid
  ==== ==========  =====================================================================

  Other bits read 0. A write is answered SLVERR. ``axi_rst_n`` clears neither bit. Both bits
  follow the core 1 to 2 ``clk`` cycles later. The core sets the overflow bit 2 cycles after the
  overwriting beat is written into the ring, and also when a ring read in flight meets the
  overwrite of its word at the read edge.

INFO
  Bits [7:0] hold ``FFE_TAPS``, bits [15:8] hold C and bits [23:16] the number of tiles (16).
  Bits [31:24] read 0, so the value is 0x0010200B for 11 taps. A write is answered SLVERR.

Any other address is answered SLVERR, a write to it changes nothing and a read returns 0.

Transfers
---------

The slave takes one read and one write at a time. After a write handshake it takes no other
write until the master has accepted the response, and likewise for reads. A read and a write
can be in flight together. The response latency is fixed and does not depend on ADC traffic
or on an apply, since the bus never waits for the core.

==============================  ================================================================
Step                            Timing
==============================  ================================================================
Write address and data          ``awready`` and ``wready`` rise at the first ``axi_clk`` edge
                                that samples both valids high after the edge at which the
                                master took the previous write response, and the handshake
                                completes at the next ``axi_clk`` edge
Read address                    ``arready`` rises at the first ``axi_clk`` edge that samples
                                ``arvalid`` high after the edge at which the master took the
                                previous read response, and the handshake completes at the
                                next ``axi_clk`` edge
Write or read response          ``bvalid`` or ``rvalid`` rises at the handshake edge, so the
                                master can take the response at the next ``axi_clk`` edge, 2
                                ``clk`` cycles after the handshake
==============================  ================================================================

While the AXI domain is in reset, every ready and valid output is low, from the third
``axi_clk`` edge that sees the reset input low. A transfer whose
handshake has not completed when the reset takes effect is not performed, and a response still
owed is dropped. A write whose handshake completed before that is performed, and an APPLY write
among them completes its apply. A master that keeps its valid high through the reset has the
request taken after the reset ends. After the reset the slave first samples the valids at the
third ``axi_clk`` edge that sees both reset inputs high, so a request held through the reset
completes its handshake at the fourth.

Concurrent requests
===================

========================================  ===================================================
Requests that meet                        Outcome
========================================  ===================================================
Read and write of one SRAM word in the    The read returns the old word. The design never
same cycle (ring or decision buffer)      relies on this: a beat is read only after the cycle
                                          in which it was written, a ring word is reused only
                                          after its last read (or the overflow bit is set),
                                          and a decision word is rewritten only after its
                                          burst has read it.
Read and write of one register accepted   The read returns the value from before the write.
in the same cycle
Read and write of different registers     Independent, the order is free.
in the same cycle
COEF write during an apply                Written and answered OKAY. The apply in flight uses
                                          its snapshot, and the new value takes effect at the
                                          next apply.
APPLY write during an apply               SLVERR, nothing changes.
APPLY write right after an OKAY APPLY,    SLVERR, because busy is set in time for every
in functional mode                        request accepted after the first response.
STATUS read in the cycle an APPLY write   Returns the busy value from before the write. In
is accepted                               functional mode, a STATUS read accepted after the
                                          APPLY response reads busy as 1 until the apply
                                          completes.
STATUS read or APPLY write in test mode   Can still see busy clear, because the STATUS copies
at the first, second or third ``clk``     load only in the first half of the divided clock's
edge after an APPLY's handshake           cycle. Such an APPLY is answered OKAY or SLVERR and
                                          starts no apply.
``axi_rst_n`` during an apply             The shadow set returns to the defaults. The apply in
                                          flight completes with its snapshot, and busy stays
                                          set until it does.
``rst_n`` during an apply                 The apply is abandoned, and every tile and the
                                          shadow set return to the defaults.
``coef_apply`` and ``beat_first`` in      The block of that ``beat_first`` takes the new set,
the same cycle                            at the top and in the tile alike.
Beat arriving at a full ring              STATUS bit 1 is set, and the decisions are not
                                          valid from then until ``rst_n``. The contents of
                                          the ring after that are not specified.
ADC beat while the core is in reset       Ignored.
Decision words of two tiles               Never in the same cycle, each tile has its own phase.
========================================  ===================================================
