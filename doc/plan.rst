=====================================
Irenax-P0F specification
=====================================

1 Design
========

Irenax-P0F is the two-photon neutral-pion finder of one detector quadrant of
the photon trigger processor. For each event it finds the peaks of two
preshower strip planes, matches them with the calorimeter clusters into photon
records, evaluates the invariant mass of every photon pair and reports the four
pairs whose mass lies nearest a programmed reference in a 128-bit trigger word.

The block is built in ASAP7 for a compute clock of 1.0625 GHz (941 ps) and has
two levels. The tile ``p0f_tile`` is hardened once and placed eight times. The
top ``p0f_top`` holds the front end, the seven SRAMs, the broadcast, the merge,
the AXI4-Lite slave and the eight tiles.

The data flow is shown in the following table.

=====  ======================  ==============================================
Step   Unit                    Result
=====  ======================  ==============================================
1      strip inputs x and y    16 beats of 16 strips per plane and event
2      peak finders x and y    one 256-bit peak map per plane and event
3      cluster buffer          clusters held until their peak maps exist
4      matcher                 one photon record per matched cluster
5      event buffers a and b   records of even and odd events
6      broadcaster             ``NUM_PHOTONS`` record slots to every tile
7      tiles 0 to 7            best-four list of each tile's share of pairs
8      merge                   one trigger word per event
=====  ======================  ==============================================

The photon count per event is ``NUM_PHOTONS`` (package ``p0f_pkg``), planned
at 16 with an accepted range of 12 to 16. The delivered build sets
``NUM_PHOTONS`` to 16. The event interval is
max(16, N, ceil(N(N-1)/16)) cycles, because each plane takes 16 beats per
event and each tile evaluates ceil(N(N-1)/16) pair slots. At N = 16 the
interval is 16 cycles (66.4 million events per second), and each of the eight
tiles evaluates 15 of the 120 pairs.

Release 1.2 is release 1.1 with the cluster buffer's drain mended (section
5.1) and its top laid out again. Its registers, ports and tile are release
1.1's. The window ECO, made on release 1.1's top and deferred, adds the
MASS_WINDOW register, with which the trigger word can be narrowed to pairs
near the reference mass (section 8.1). Statements that hold only with the
ECO are marked as the window ECO's, and figures that it changes are given
for both.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed in the following table.

=========  ==========  =========  ===========================================
Clock      Port        Period     Registers
=========  ==========  =========  ===========================================
clk        clk         941 ps     everything but the AXI4-Lite engine
axi_clk    axi_clk     1,882 ps   AXI4-Lite protocol engine
=========  ==========  =========  ===========================================

``axi_clk`` is ``clk`` divided by two outside the block, and each of its rising
edges coincides with a rising edge of ``clk``. The two clocks are timed together
as one synchronous pair, so no synchroniser stands between them. Every port of
the AXI4-Lite interface is timed against ``axi_clk``.

2.2 Resets
----------

Each clock domain has its own synchronous, active-low reset, delivered already
synchronised. The effects of each reset asserted alone are given in the
following table.

===========  ========  ========================================================
Reset        Domain    Effect when asserted alone
===========  ========  ========================================================
rst_n        clk       Returns the datapath control, event state,
                       configuration and status registers and the counters to
                       their reset values. SRAM contents are kept.
                       ``strip_x_ready``, ``strip_y_ready``, ``clus_ready``
                       and ``trig_valid`` are low from the first cycle after
                       rst_n is sampled low. AXI4-Lite accesses to
                       compute-domain targets complete with SLVERR.
axi_rst_n    axi_clk   Returns the AXI4-Lite engine to idle. ``axi_awready``,
                       ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
                       ``axi_rvalid`` are low from the first ``axi_clk`` cycle
                       after axi_rst_n is sampled low. A transfer already
                       handed to the compute domain completes there or is
                       dropped whole, and its late acknowledge is never taken
                       for a later transfer. Configuration and datapath are
                       unchanged.
===========  ========  ========================================================

In releases 1.1 and 1.2 every one of these reset values is 0. With the window
ECO, ``rst_n`` returns MASS_WINDOW to 0x0000FFFF, and ``axi_rst_n`` alone
leaves it unchanged, as it leaves the rest of the configuration.

``rst_n`` is registered on entry and distributed by a registered tree of three
stages in the top (entry, band, unit). Each tile registers its ``rst_n`` port on
entry and adds one more stage, so the deepest tile register is reset five cycles
after the port. The registers that drive a ready or valid output take their
reset from the entry stage, so they fall in the first cycle after reset is
sampled, and they leave reset only after the last stage behind them has
released, so that no port accepts a transfer while logic behind it is still in
reset. ``axi_rst_n`` is registered on entry and distributed by one more stage.

The minimum reset lengths are derived as follows.

* ``rst_n`` must be held low for at least 16 ``clk`` cycles. The tree passes a
  pulse of one cycle to every register, and the compute-side handler answers an
  AXI4-Lite access caught by the reset itself, so five cycles would clear the
  tree and the handshake. The minimum of 16 cycles, one event interval, keeps a
  margin over that.
* ``axi_rst_n`` must be held low for at least 8 ``axi_clk`` cycles. The engine
  can still hand over a request at the second edge after the reset is sampled,
  and the compute side answers within 6 ``clk`` cycles (3 ``axi_clk`` cycles),
  after which the engine copies the compute side's acknowledge tag. Four cycles
  would therefore suffice, and the minimum of 8 keeps a margin.

The release is exact to the cycle. With R the first ``clk`` edge at which
``rst_n`` is sampled high, the stream readies are 0 up to edge R+4, when the
tiles' deepest stage releases, and can be 1 from the cycle after it.
``trig_valid`` can be 1 from the cycle after edge R+5. With R the first
``axi_clk`` edge at which ``axi_rst_n`` is sampled high, the AXI4-Lite readies
and valids can be 1 from the cycle after edge R+1.

The upstream senders of strips and clusters share ``rst_n`` with the block, so
that after ``rst_n`` every stream starts at an event boundary with event 0.

2.3 Modes
---------

The block has two modes. In ``func``, ``scan_en`` is 0 and the clocks run at
the periods above. In ``shift``, ``scan_en`` is 1, and ``clk`` and ``axi_clk``
run in phase at 10 ns (100 MHz). Clock gates are the kit's integrated clock
gate behind the wrapper ``p0f_clock_gate``, with the test enable driven by
``scan_en`` so that shift passes every edge. There is no asynchronous reset, no
latch and no synchroniser.

2.4 Scan
--------

Scan is full. Every flip-flop is an ASAP7 scan flop (SDFH, whose only output is
QN, so a chain inverts at every flop), and every chain holds at most 512 flops
on one clock. Chains are stitched by location after placement. A register
copied later for fanout, or for a tile column, is placed on the chain behind
its original. The chains of each level are given in the following table, with
the top's ``clk`` chains once for release 1.2 and once for the window ECO on
release 1.1's top.

==========  ======  =========  =======  ===========  ==========================
Level       Chains  Clock      Flops    Length       Flops counted
==========  ======  =========  =======  ===========  ==========================
tile        8       clk        2,906    342 to 457   2,737 registers, 169 clones
top         11      clk        5,612    510 to 512   5,128 registers, 283
                                                     clones, 201 column copies
top         11      clk        5,630    511 to 512   the 5,614 of release 1.1
                                                     and the 16 of MASS_WINDOW
                                                     (window ECO)
top         1       axi_clk    124      124          124 registers
==========  ======  =========  =======  ===========  ==========================

The top's ports therefore serve 76 chains, 64 through the eight tiles and 12
through the top's own registers, with 28,984 flops in all. The tile's chains
are cut equal at placement, and chain 6 grows to 457 flops because 115 of the
clones lie in its strip. The top's ``clk`` chains are cut with every register
counted as the copies that it will get, because those chains have 11 x 512 =
5,632 places for 5,612 flops.

The window ECO adds exactly the 16 flops of MASS_WINDOW to release 1.1's
``clk`` chains and no register in its compare. Those chains then hold 5,630 flops in
their 5,632 places, the block holds 29,002 flops in all, and the scan ports
stay at 76 chains.

In both releases the ``trig_valid`` and ``trig_word`` registers are scan flops
on the top's chains, so in shift mode those ports carry chain data, which the
receiver must ignore.

3 Data formats
==============

3.1 Strip beat
--------------

A plane sends 16 beats per event. Beat b (0 to 15) carries strips 16b to
16b + 15, and strip 16b + s is the unsigned 10-bit amplitude in
``strip_*_data[10s+9:10s]``. ``strip_*_last`` is 1 on beat 15 only.

3.2 Cluster word
----------------

Each cluster word is 64 bits, with the fields given in the following table.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
[63:55]    channel  calorimeter channel, 0 to 511
[54:39]    energy   raw energy, unsigned
[38:31]    x        centre strip in plane X
[30:23]    y        centre strip in plane Y
[22:15]    event    event number, modulo 256
[14]       last     last word of the event
[13]       empty    the event has no cluster, and this word carries none
[12:0]     spare    ignored
=========  =======  ===========================================================

An event with clusters sends one word per cluster, with ``last`` set on the
final word and ``empty`` clear. An event without clusters sends exactly one word
with both ``empty`` and ``last`` set, and its other fields, except ``event``,
are ignored.

3.3 SRAM words
--------------

A geometry word holds the calibrated position of one strip in angle units as a
signed 16-bit value in bits [15:0]. Bits [31:16] are ignored. Address k of
``u_geom_x`` belongs to strip k of plane X, and likewise for plane Y.

A gain word holds the pedestal in bits [15:0] and the gain in bits [31:16], both
unsigned. Channel c is at address c[7:0] of ``u_gain_lo`` when c[8] = 0 and of
``u_gain_hi`` when c[8] = 1. The gain is in units of 1/4096.

3.4 Photon record
-----------------

A photon record is 48 bits, with the x angle in [47:32] and the y angle in
[31:16], both signed, and the calibrated energy E in [15:0], unsigned.

3.5 List entry
--------------

A tile's list holds four entries of 43 bits, entry 0 being the best, at
``list_data[43k+42:43k]`` for entry k. An entry holds ``valid`` in [42], ``i``
in [41:37], ``j`` in [36:32], the mass m in [31:16] and the distance d in
[15:0]. An entry that is not valid is all zeros.

3.6 Trigger word
----------------

The trigger word has the fields given in the following table.

==========  ========  =========================================================
Bits        Field     Meaning
==========  ========  =========================================================
[127:112]   event     number of the event since rst_n, modulo 65,536
[111:107]   photons   photon records in the event, 0 to NUM_PHOTONS
[106:104]   pairs     valid entries, 0 to 4
[103]       framing   a framing error in either plane of this event
[102]       mismatch  a cluster of this event carried another event number
[101]       overflow  a cluster was dropped because NUM_PHOTONS were stored
[100]       nopeak    a cluster was dropped for want of an X or a Y peak
[99:0]      entries   four 25-bit entries, entry k at [25k+24:25k]
==========  ========  =========================================================

Entry 0 is the best. An entry holds ``valid`` in [24], ``i`` in [23:20], ``j``
in [19:16] and the mass m in [15:0]. Valid entries come first, and an entry that
is not valid is all zeros. With the window ECO, an entry outside the mass
window is not valid either (section 8.1).

4 Strip inputs and peak finders
===============================

4.1 Strip inputs
----------------

Each plane enters through a two-entry skid buffer with a registered
``strip_*_ready``. The skid buffer's output is where run control stops the
stream (section 9). Beats still waiting in the skid buffer are not part of the
drained condition.

4.2 Framing
-----------

Each plane counts beats from 0 to 15. A beat with ``last`` set before beat 15,
or beat 15 without ``last``, is a framing error. In both cases the event ends
with that beat, strips not received are taken as amplitude 0, and the next
beat is beat 0 of the next event. A framing error adds one to the plane's
framing counter, sets the plane's sticky framing bit in STATUS, and sets the
event's ``framing`` flag in its trigger word.

4.3 Peak rule
-------------

Strip k (0 to 255) of a plane is a peak when all three of the following hold,
with a(-1) = a(256) = 0:

* a(k) >= T, where T is the plane's threshold.
* a(k) > a(k-1).
* a(k) >= a(k+1).

On a plateau of equal amplitudes, only the lowest-numbered strip is therefore a
peak. A peak decision for the last strip of a beat waits for the first strip of
the next beat. The peak finder builds one 256-bit peak map per plane and event.

4.4 Peak maps
-------------

Each plane has three peak maps, used in rotation, and map e mod 3 takes event
e. A map is in use from its first beat until the matcher releases it after the
event's last cluster word. The strip input holds its stream when all three maps
are in use. Three maps, rather than two, let the strips of the next event flow
while the matcher restarts from the cluster buffer, which holds the 16-cycle
interval for every cluster count from 0 to 16 per event.

5 Cluster path
==============

5.1 Bypass and cluster buffer
-----------------------------

The cluster input enters through a two-entry skid buffer with a registered
``clus_ready``, as the strip inputs do. It counts its events by the ``last``
words it has accepted. A word goes straight to the matcher when the cluster
buffer is empty and both peak maps of the word's event are complete. It waits
at the output of the input's skid buffer while the matcher cannot accept it.
Otherwise it is written to the cluster buffer (``u_clus_buf``, 128 words), and
``clus_ready`` is low while the buffer is full. When the buffer is not empty
and both peak maps of the event of the word at its head are complete, the
buffer drains one word a cycle into the matcher, with the cluster input held,
until it is empty or its head word belongs to an event whose maps are not yet
complete. A cycle in which the matcher cannot take a word costs the drain that
cycle alone, because the words already read are held, and words read ahead are
dropped, to be read again, only when the head word belongs to an event whose
maps are not complete. The cluster buffer is single-port, and these rules never
give it a read and a write in one cycle.

5.2 Window search
-----------------

For each cluster word that is not empty, the matcher searches each plane's
peak map of its event around the cluster's centre strip c, with the plane's
half-width h (0 to 15). The candidates are the peaks k with
max(0, c-h) <= k <= min(255, c+h). The nearest candidate is the one with the
smallest abs(k-c), and of two at equal distance the lower strip is taken.

5.3 Calibration and records
---------------------------

A cluster with a peak in both planes becomes a photon record when fewer than
``NUM_PHOTONS`` records of its event are stored. Its x angle is the geometry
word of strip kx in ``u_geom_x``, its y angle that of strip ky in
``u_geom_y``, and its energy is

   E = min(65535, (max(0, energy - pedestal) * gain) >> 12),

with the product taken to 32 bits. Records are numbered from 0 in the order of
their cluster words, and this number is the photon's slot index i or j.

A cluster without a peak in either plane is dropped, counted in NOPEAK_COUNT,
and flags the event ``nopeak``. A cluster with both peaks that finds
``NUM_PHOTONS`` records already stored is dropped, counted in
OVERFLOW_COUNT, and flags the event ``overflow``.

5.4 Event number check
----------------------

The matcher counts strip events. When a cluster word's ``event`` field differs
from the low 8 bits of the number of the event that the matcher is working on,
the word is still processed as part of that event, the mismatch counter adds
one, the sticky mismatch bit in STATUS is set, and the event's ``mismatch`` flag
is set. An empty word is checked in the same way.

5.5 End of event
----------------

After the ``last`` word of an event, the matcher releases the event's two peak
maps and hands the event to the broadcaster with its photon count and its four
flags.

6 Event buffers and broadcaster
===============================

Records of even events are written to ``u_evbuf_a`` and those of odd events to
``u_evbuf_b``, at address {e[3:1], i[3:0]} for event e and record i. The
broadcaster holds up to four complete events, and the matcher waits at an
event's end while four are held.

Every cycle the broadcaster has priority on both event buffers. The matcher
waits in any cycle in which the broadcaster reads the SRAM that it needs to
write. This outcome is fixed, so each SRAM sees at most one access a cycle.

The broadcaster starts an event when one is complete and at least 16 cycles
have passed since its last start. It then drives ``NUM_PHOTONS`` slots on the
broadcast bus, one a cycle, in slot order. In each slot ``bc_valid`` is 1,
``bc_present`` says whether the slot holds a record, and ``bc_photon`` carries
the record, or zero in an empty slot. ``bc_last`` marks slot ``NUM_PHOTONS``-1.
Only slots that hold a record are read from the SRAM. Its start and the
matcher's first write of the next event each lose no cycle. An event whose end
is handed over while the broadcaster's queue is empty and 16 cycles have passed
starts in that same cycle, and slot 0 is read from the SRAM in the start cycle.
Both are needed at 16 photons, because each event buffer is then read for 16
cycles and written for 16 cycles in every 32. The first slot reaches the tile
ports 3 cycles after the start.

With every input backlogged, the 16-cycle interval is the sustained rate. The
delay from the cycle in which an event's last strip beat leaves its skid buffer
to the event's broadcast start depends on the event's cluster count and on
whether its words waited in the cluster buffer. It is at most 26 cycles while
the cluster input is backlogged and every event has 16 beats per plane and at
most 16 cluster words. While that delay grows with every input backlogged, a
gap between trigger words exceeds 16 cycles by the growth.

7 Tile
======

7.1 Event store and scheduler
-----------------------------

Every tile input and output is registered at the tile's edge. The event store
has two banks of ``NUM_PHOTONS`` slots of 48 bits and a present bit each. The
broadcast writes one slot a cycle into the write bank, and ``bc_last`` swaps
the banks. Each slot's registers sit behind one clock gate.

The pairs of an event are numbered in (i, j) order for i < j, so pair 0 is
(0, 1) and pair N-1 is (1, 2). Tile t evaluates pair numbers t, t+8, t+16 and
so on. Every tile issues ceil(N(N-1)/16) pair slots per event, one a cycle,
starting the cycle after the bank swap, and pads the rest with invalid pairs,
so that all eight lists finish in the same cycle. A pair is valid when both of
its slots hold photons.

7.2 Pair arithmetic
-------------------

The arithmetic is given in the following table. All values are integers, and
each truncation drops low bits.

====================  ===========================  ==========================
Step                  Result                       Width
====================  ===========================  ==========================
angle differences     dx = xi - xj, dy = yi - yj   17 bits signed
squared separation    r2 = dx*dx + dy*dy           33 bits
                      r2t = r2 >> 9                24 bits
energy product        ee = Ei * Ej                 32 bits
                      eet = ee >> 8                24 bits
their product         q = r2t * eet                48 bits
                      qt = q >> 16                 32 bits
mass                  m = floor(sqrt(qt))          16 bits
distance              d = abs(m - mass_ref)        16 bits
====================  ===========================  ==========================

7.3 Pipeline
------------

The operand registers are stage p00. Stages p01 to p11 follow the plan in the
following table, and every register of a stage carries the stage in its name.

==========  ==================================================================
Stage       Work
==========  ==================================================================
p01         differences, partial products of both squares and ee, three
            carry-save levels
p02         remaining compression, 33-bit and 32-bit adders, truncation
p03         partial products of r2t * eet, compressed to two rows
p04         48-bit adder, root bits 15 to 13
p05         root bits 12 to 10
p06 to p10  root bits 9 to 0, two bits a stage
p11         distance from the reference, insertion into the list
==========  ==================================================================

The latency from the operand registers to the list is 11 cycles for every
pair, against a limit of 26. A twelfth stage would hold only 200 to 300 ps of
logic and break the balance between stages, so the root bits are spread over
eleven. ``list_valid`` is on the tile's port 29 cycles after ``bc_last`` was on
it (PAIR_SLOTS + 14 in general).

7.4 Best four
-------------

The list keeps the four valid pairs of smallest d, and of equal d the lower
pair number. Insertion is a one-cycle compare-and-shift loop. The first pair
slot of an event starts from an empty list. When the last pair slot of an event
has been inserted, the list is copied to the ``list_*`` output registers and
``list_valid`` is 1 for one cycle.

8 Merge and trigger word
========================

The merge joins the eight lists in three levels of two registered cycles each,
the first comparing and the second selecting. The first level joins the two
tiles of each column (t and t+4), the second joins two adjacent columns, and
the third joins the two halves. A tile's ``list_data`` holds until its next
``list_valid``, and the first level relies on it for the cycle after
``list_valid``. The trigger word follows ``list_valid`` by 7 cycles. Each join
keeps the four best of its two inputs, by d and then by pair number (i, then
j). The trigger word is then registered with the event's number, photon count
and flags, which travel from the broadcaster to the merge in a queue of four
events. ``trig_valid`` is 1 for one cycle per event, every event included, also
one without photons. All eight ``list_valid`` pulses fall in one cycle, and the
top asserts this.

8.1 Mass window
---------------

Releases 1.1 and 1.2 have no mass window, and the trigger word carries the four entries
of the third level as they are. The window ECO adds the MASS_WINDOW register,
whose bits [15:0] hold the window w (Irenax-P0F interface document, section
2.1). The window is applied in the merge to the four entries leaving the third
level, before the trigger-word register. An entry is kept when it is valid and
its distance d is at most w, where d = abs(m - mass_ref) is the 16-bit value
that the tiles compute (section 7.2). Every other entry is all zeros, and
``pairs`` counts the kept entries. Because the entries are ordered by d, the
kept entries stay first. ``trig_valid`` is still 1 for one cycle per event,
also when no entry is kept, and EVENT_COUNT counts that event.

The tile, its ports and ``list_data`` are unchanged, so a tile's list can hold
a valid entry that the trigger word drops. The compare adds no register, and
the trigger word still follows ``list_valid`` by 7 cycles, with one event
accepted every 16 cycles. The reset value 0x0000FFFF keeps every valid entry,
so with MASS_WINDOW never written the trigger word equals release 1.1's for
every input. The merge tests each entry of the two level-2 lists against
the window before the third level selects from them, which gives the same
four entries, because the window keeps the first entries of each list
ordered by d.

The following table works one event through the window, with MASS_REF = 135
and third-level entries of m = 134, 137, 140 and 160 (d = 1, 2, 5 and 25).

==========  ==============================  =========
w           Entries kept                    ``pairs``
==========  ==============================  =========
0xFFFF      all four                        4
5           m = 134, 137 and 140            3
4           m = 134 and 137                 2
0           none                            0
==========  ==============================  =========

9 Run control and drain
=======================

Each input counts its completed events at the output of its skid buffer, and
notes whether it has passed part of an unfinished event. When ``run`` falls,
the block records the stop point S, the highest event that any of the three
inputs has started (its completed count, plus one if it is in mid-event). While
``run`` is 0, each input passes words out of its skid buffer only until it has
completed S events. After ``rst_n`` S is 0, so nothing passes until ``run`` is
set. Setting ``run`` removes the stop.

The datapath has drained when ``run`` is 0, the three inputs have completed
the same number of events, and the cluster buffer, the matcher, the event
buffers, the broadcaster, the tiles and the merge are all empty. Datapath
configuration (THRESHOLD, WINDOW and MASS_REF, and with the window ECO also
MASS_WINDOW) and the calibration SRAMs can be written only while the datapath
has drained, and the SRAMs can be read only then. Otherwise the access
completes with SLVERR and changes nothing.

10 Configuration interface
==========================

Configuration is AXI4-Lite on ``axi_clk``, one access at a time. The engine
hands each access to the compute domain by a request and acknowledge carrying a
transfer tag, and the compute domain completes it within 6 ``clk`` cycles.
With H the ``axi_clk`` edge at which the engine takes an access up (the later
of its last request handshake and the response handshake of the access before
it), ``axi_bvalid`` or ``axi_rvalid`` is sampled 1 at edge H+5 at the latest,
and at edge H+4 at the latest for an access outside the SRAM windows. The
register map, the SRAM windows and every case in which two requests meet are
given in the Irenax-P0F interface document.

11 Floorplan
============

11.1 Tile
---------

The tile is a rectangle of 63.504 um along the feeder band by 76.140 um deep
(1:1.199), fixed at RTL freeze from the synthesized tile. Its 20,418 cells take
2,802.5 um2 once the 2,737 registers are scan flops, and the taps add 24.0 um2.
At 62% starting utilization this needs about 4,560 um2 of core. On the 0.432 um
width grid and in whole row pairs of 0.54 um, the core is 61.344 x 73.980 um
(4,538 um2, 62.3% utilization), and a margin of 1.08 um on every side gives the
die. All ports lie on the south edge, which faces the band in the upper row.
The event store lies along the port edge, the scheduler and operand registers
behind it, and the pair pipeline runs away from the edge and folds back, so
that the list registers end next to the port edge. The grid has M1 and M2 rails
and M5 and M6 straps, the M6 straps being the supply pins. Signals route on M2
to M6, and M1 carries only cell pins and rails.

11.2 Top
--------

The top holds two rows of four tiles on either side of a feeder band that holds
the SRAMs. The lower row uses the tile mirrored about the x axis, so the tile's
height is a whole number of row pairs. Channels between tiles are 10 um at most
and carry routing only. The columns repeat every 72.576 um (seven M7 strap
pitches of 10.368 um), which leaves channels of 9.072 um beside the 63.504 um
tiles. The core is therefore 4 x 63.504 + 3 x 9.072 = 281.232 um wide, and with
the band of 60.48 um it is 2 x 76.140 + 60.48 = 212.760 um tall. The die at
freeze is 283.824 by 214.920 um (60,999 um2). Over a 42 um SRAM only M6 is left
for signals along the band, so the band leaves 9.24 um of full routing above
and below every 256x32 SRAM. A band of 48 um left 3 um there, and its global
route overflowed over the SRAMs (run r07). The 256x32 SRAMs stand upright with
their pins facing the logic that reads them. Inputs enter on the west edge, the
trigger word leaves on the east edge, and AXI4-Lite, clocks, resets and scan
ports are on the south edge. Top signals route on M2 to M7, crossing the tiles
on M7 only. The top's grid adds M7 to M9, with M8 and M9 carrying power only,
and reaches the tiles' M6 pins.

11.3 Clock structure
--------------------

The clocks enter at the south centre channel and rise to the band centre, from
where the trunk serves both rows. The top's registers that talk to tiles are
clocked to match the tile's insertion delay, which the tile's timing views
state. ``clk`` and ``axi_clk`` are balanced where their registers meet.

12 Budgets
==========

The slow-corner budget of a pair stage is the 941 ps period less 30 ps of
uncertainty, 20 ps of skew, about 90 ps of clock-to-output of an LVT scan flop
(SDFHx1 gives 77 to 94 ps at SS), 25 ps of setup and the 5% derate, which leaves
about 730 ps of logic. Flip-flops and clock buffers are therefore LVT. Stages
are planned at 620 to 650 ps, and every stage's worst setup slack must lie
within 150 ps of the tightest stage's. Hold is repaired at the fast corner with
8 ps of uncertainty.

The tile's port budgets are 500 ps for inputs and for outputs against ``clk``,
with minimum delays of 0, which leaves 441 ps inside the tile for each, since
every tile port is registered at the edge. In shift mode every port has a
budget of 5 ns.

The static IR-drop limit of 3% per rail is split into 1% within the tile and 2%
in the top's grid down to the tile pins, because the two drops add. SLVT cells
are at most 32% at each level. Every flip-flop drives at most 24 loads after
routing, through clones made from placed timing.

The planned sizes were corrected after the first syntheses, with nothing added
to reach the first estimates. The tile is largest at 16 photons, the top of the
range that the 16-cycle interval allows, and the merge and the three peak maps
per plane make the top's own logic larger than first estimated. The sizes are
given in the following table. The ceilings are twice the first estimates, and
sign-off's size check counts cells without buffers and ties against them.

==========  ==========  ==============  ===========================  =========
Level       First       Planned now     Synthesized                  Ceiling
            estimate
==========  ==========  ==============  ===========================  =========
tile        26,000      20,418          20,418 (18,871 without       52,000
                                        buffers and ties)
top's own   17,000      about 33,000    36,063 (32,774 without       34,000
                                        buffers and ties)
==========  ==========  ==============  ===========================  =========
