=====================================
Irenax-P0F interface
=====================================

``p0f_top`` takes strip beats and cluster words on ``clk``, returns one
trigger word per event on ``clk`` and is configured over AXI4-Lite on
``axi_clk``. Inside it, eight copies of ``p0f_tile`` take the broadcast photon
records and return their best-four lists. The ports and registers of both are
given here, with the word formats of the Irenax-P0F specification, section 3.
They are those of release 1.2, which has the ports and registers of release
1.1, except where a statement is marked as the window ECO's. The window ECO
adds the MASS_WINDOW register to the top and changes no port.

1 Top ports
===========

1.1 Port list
-------------

The top's ports are listed in the following table. Every port is synchronous
to the clock named. The budget is the external delay against the mean clock
arrival at the registers.

=========================  ====  =========  =======  ==========================
Port                       Dir   Clock      Budget   Function
=========================  ====  =========  =======  ==========================
clk                        in    (clock)    none     compute clock, 941 ps
rst_n                      in    clk        470 ps   compute reset, active low
axi_clk                    in    (clock)    none     clk divided by two
axi_rst_n                  in    axi_clk    940 ps   AXI4-Lite reset, active low
strip_x_valid              in    clk        470 ps   plane X beat valid
strip_x_ready              out   clk        470 ps   plane X beat accepted
strip_x_last               in    clk        470 ps   plane X beat 15
strip_x_data[159:0]        in    clk        470 ps   16 amplitudes of 10 bits
strip_y_*                  both  clk        470 ps   plane Y, as plane X
clus_valid                 in    clk        425 ps   cluster word valid
clus_ready                 out   clk        425 ps   cluster word accepted
clus_data[63:0]            in    clk        425 ps   cluster word
trig_valid                 out   clk        375 ps   trigger word valid
trig_word[127:0]           out   clk        375 ps   trigger word
axi_aw*, axi_w*, axi_b*    both  axi_clk    940 ps   AXI4-Lite write channels
axi_ar*, axi_r*            both  axi_clk    940 ps   AXI4-Lite read channels
scan_en                    in    clk        470 ps   0 in func, 1 in shift
scan_in[75:0]              in    clk        470 ps   scan chain inputs
scan_out[75:0]             out   clk        470 ps   scan chain outputs
=========================  ====  =========  =======  ==========================

Clock ports take no budget. In shift mode every other port has a budget of
5 ns. ``axi_wstrb`` must be 4'hF for every write, and ``axi_awprot`` and
``axi_arprot`` are not provided.

1.2 Streams
-----------

The strip and cluster inputs follow the usual valid/ready rules. A word moves
in a cycle in which both valid and ready are 1, valid must not wait for ready,
and data and ``last`` must hold while valid is 1 and ready is 0. Ready is
registered, so it may be 1 in a cycle in which the block could not use a new
word, and the skid buffer then holds that word.

``trig_valid`` has no backpressure. A trigger word is on ``trig_word`` for the
one cycle in which ``trig_valid`` is 1, and ``trig_word`` is all zeros in every
other cycle.

1.3 Scan chains
---------------

Scan chain k of the top runs from ``scan_in[k]`` to ``scan_out[k]`` and
inverts at every flop. Chains are shifted with ``scan_en`` at 1 and both
clocks in phase at 100 MHz. The chains are assigned as given in the following
table. Their lengths are given in the Irenax-P0F specification, section 2.4,
and the order of their flops in the chain lists that the build writes, which
the Irenax-P0F integration notes, section 7, describe.

==========  ===================================  =========
Chains      Registers                            Clock
==========  ===================================  =========
0 to 63     tile t, on chains 8t to 8t+7         clk
64 to 74    the top's own                        clk
75          the top's own                        axi_clk
==========  ===================================  =========

With the window ECO, the 16 flops of MASS_WINDOW lie on chains 64 to 74, and
no chain is added.

2 Register map
==============

2.1 Registers
-------------

The registers are 32 bits wide at word-aligned byte addresses, as listed in the
following table. Bits not named read as 0 and are ignored on writes.

=======  ===============  ======  ===========  ===================================
Offset   Name             Kind    Reset        Bits
=======  ===============  ======  ===========  ===================================
0x000    CONTROL          RW      0x00000000   [0] run
0x004    STATUS           RO/W1C  0x00000000   [0] drained (RO), [1] mismatch,
                                               [2] framing X, [3] framing Y,
                                               [4] overflow, [5] nopeak (W1C)
0x008    THRESHOLD        CFG     0x00000000   [9:0] plane X, [25:16] plane Y
0x00C    WINDOW           CFG     0x00000000   [3:0] plane X, [19:16] plane Y
0x010    MASS_REF         CFG     0x00000000   [15:0] reference mass
0x014    MASS_WINDOW      CFG     0x0000FFFF   [15:0] window w (window ECO)
0x020    EVENT_COUNT      RO      0x00000000   [15:0] trigger words sent
0x024    FRAMING_COUNT    RO      0x00000000   [15:0] plane X, [31:16] plane Y
0x028    MISMATCH_COUNT   RO      0x00000000   [15:0] mismatched cluster words
0x02C    OVERFLOW_COUNT   RO      0x00000000   [15:0] clusters dropped, overflow
0x030    NOPEAK_COUNT     RO      0x00000000   [15:0] clusters dropped, no peak
=======  ===============  ======  ===========  ===================================

The register kinds are given in the following table.

=======  =====================================================================
Kind     Access
=======  =====================================================================
RW       written at any time
CFG      written only while ``STATUS.drained`` is 1
W1C      bit cleared by writing 1
RO       read only
=======  =====================================================================

Counters wrap at 65,536 and are cleared only by ``rst_n``. The sticky
STATUS bits are set by the events named in the specification, sections 4.2,
5.3 and 5.4. Every counter and sticky bit has recorded an event's errors
before the event's trigger word leaves, and EVENT_COUNT counts a trigger word
from the cycle after its ``trig_valid``. ``STATUS.drained`` is the condition
of the specification, section 9, registered. It is 0 in reset and becomes 1 a
few cycles after ``rst_n`` is released, because ``run`` is then 0 and the
datapath is empty, so STATUS reads 0x00000001 once the block has settled.
Unless a case of section 2.3 gives SLVERR, a write to STATUS completes with
OKAY, also with bit 0 set, and leaves bit 0 unchanged.

Releases 1.1 and 1.2 have no MASS_WINDOW. The window ECO adds it as a CFG
register that holds the mass window w of the Irenax-P0F specification, section
8.1, and a write while ``STATUS.drained`` is 0 completes with SLVERR and
leaves w as it was. MASS_WINDOW is read under the same rules as every other
register, so a read while the compute domain is in reset completes with SLVERR
and returns 0 (section 2.3). ``rst_n`` returns it to 0x0000FFFF and
``axi_rst_n`` alone leaves it unchanged, as for the other configuration
registers (specification, section 2.2).

2.2 SRAM windows
----------------

The calibration SRAMs are mapped as windows of 256 words, as listed in the
following table. Word k of a window is SRAM address k.

==================  ===========  ============================================
Offsets             SRAM         Contents
==================  ===========  ============================================
0x1000 to 0x13FC    u_geom_x     strip positions of plane X
0x1400 to 0x17FC    u_geom_y     strip positions of plane Y
0x1800 to 0x1BFC    u_gain_lo    pedestal and gain of channels 0 to 255
0x1C00 to 0x1FFC    u_gain_hi    pedestal and gain of channels 256 to 511
==================  ===========  ============================================

A window can be read and written only while ``STATUS.drained`` is 1. The SRAM
contents are not changed by either reset.

2.3 Responses
-------------

Every access completes with OKAY (2'b00) or SLVERR (2'b10). An access that
completes with SLVERR changes nothing, and a read that completes with SLVERR
returns 0. The cases that give SLVERR are listed in the following table.

==============================================================  =============
Case                                                            Response
==============================================================  =============
address with bits [1:0] not 0, or not in the map                SLVERR
write to an RO register                                         SLVERR
write with ``axi_wstrb`` other than 4'hF                        SLVERR
write to a CFG register while ``STATUS.drained`` is 0           SLVERR
read or write of an SRAM window while ``STATUS.drained`` is 0   SLVERR
any access while the compute domain is in reset                 SLVERR
==============================================================  =============

For the end of a compute-domain reset, an access is counted at the later of
its last request handshake (AR, or the later of AW and W) and the response
handshake of the access before it. With R the first ``clk`` edge at which
``rst_n`` is sampled high (Irenax-P0F specification, section 2.2), an access
counted at ``clk`` edge R+2 or earlier in the reset completes with SLVERR, and
one counted at R+3 or later is served.

In releases 1.1 and 1.2 offset 0x014 is not in the map, so every access there
completes with SLVERR. With the window ECO it holds MASS_WINDOW and answers
OKAY under the rules above, and 0x018 and 0x01C remain outside the map.

3 Where requests meet
=====================

The outcome wherever two requests can meet on one address or resource is given
in the following table.

================================================  =============================
Case                                              Outcome
================================================  =============================
AXI4-Lite read and write wait together            the write is served first,
                                                  and the read returns the new
                                                  value. A write counts as
                                                  waiting once its address and
                                                  its data have both been
                                                  taken, and when the engine
                                                  takes up its next access, a
                                                  waiting write goes before a
                                                  waiting read.
AXI4-Lite write address and data in different     the write waits for both,
cycles                                            in either order
run cleared in mid-event                          every input finishes the
                                                  highest event started by any
                                                  input (specification,
                                                  section 9), then drains
run cleared at an event boundary with a beat in   the beat stays in the skid
a skid buffer                                     buffer, the datapath drains,
                                                  and the beat is the first of
                                                  the next event after run is
                                                  set
CFG write or SRAM access while running or not     SLVERR, nothing changes
drained
MASS_WINDOW write while an event is in the merge  SLVERR, because
(window ECO)                                      ``STATUS.drained`` is 0, so
                                                  every event is filtered with
                                                  one window
run set while a CFG write is in flight            accesses are served in order,
                                                  so the CFG write completes
                                                  first
event buffer read by the broadcaster and write    the broadcaster reads, and
by the matcher in one cycle                       the matcher waits a cycle
cluster arriving while the buffer drains          ``clus_ready`` is low until
                                                  the drain stops
STATUS W1C write in the cycle a sticky event      the bit stays set
occurs
counter increment and rst_n together              rst_n wins
rst_n asserted while an AXI4-Lite access is in    SLVERR and nothing changes,
the compute domain                                except an SRAM write already
                                                  issued to the SRAM, which
                                                  completes with OKAY
================================================  =============================

4 Tile ports
============

Every input and output of the tile is registered at the tile's edge. The
budget is 500 ps against ``clk`` for every signal port, with minimum delays of
0, and 5 ns in shift mode. The window ECO leaves the tile and its ports as
they are in release 1.1. The tile's ports are listed in the following table.

=====================  ====  ================================================
Port                   Dir   Function
=====================  ====  ================================================
clk                    in    compute clock
rst_n                  in    compute reset, active low, from the top's tree
tile_id[2:0]           in    tile number t, tied at the top
bc_valid               in    broadcast slot valid
bc_last                in    last slot of the event
bc_present             in    slot holds a photon record
bc_photon[47:0]        in    photon record
cfg_mass_ref[15:0]     in    reference mass, static while events flow
list_valid             out   list of one event, one cycle
list_data[171:0]       out   four entries of 43 bits, held until the
                             next ``list_valid``
scan_en                in    scan shift enable
scan_in[7:0]           in    scan chain inputs
scan_out[7:0]          out   scan chain outputs
=====================  ====  ================================================
