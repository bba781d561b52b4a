============================================================
r12: denser grid, copies on the chains, RTL names and an ECO
============================================================

Run r11 left two items open at the top, the static drop (2.82%) and the
RTL-to-netlist proof (4,120 of 5,513 registers not shown equal), and the
broadcast's 201 column copies on no scan chain. r12 rebuilt the top from its
floorplan with the flow of commit be5fd19, routed it, finished it and ran an
ECO on the routed database.

1 Power grid
============

The drop map of r11 showed most of the drop in the band between the bumps:
about 11 mV next to a bump and 20 mV halfway between two of them, 24 um
away along M8. M8 and M9 carry no signals, so only they were changed. Each
variant below was built on the routed top of r11 (its signal wires kept) and
judged with ``signoff run ... --only ir``.

==========================================  ==============
Grid over r11's routed top                  Drop, VDD/VSS
==========================================  ==============
r11: M8 and M9 1.6 um at 24.192 um          2.82, 2.67 %
M8 at 12.096 um                             2.15, 2.02 %
M8 2.0 um at 12.096 um                      1.98, 1.87 %
M8 and M9 2.0 um at 12.096 um (taken)       1.69, 1.61 %
as above, and M7 at 5.184 um                1.56, 1.44 %
==========================================  ==============

The M7 variant was not taken, because M7 carries the top's signals over the
tiles. 2.0 um is the widest strap that the rules allow on M8 and M9. The bump
sites stay every fourth M9 strap pair (48.384 um) and every 50 um up the die,
moved by 0.2 um to the new strap centres. On the r12 layout the drop is
1.69% and 1.61% (``--only ir`` on the finished database before the ECO).

2 Scan
======

The stitch now counts each register as the copies that the clone and
broadcast stages will make of it, and the broadcast places each column copy
behind its original in the chain. The eleven ``clk`` chains were cut for
510 to 511 flops and came out at 510 to 512 after the copies::

    clock         flops   copies   chains   needed  per chain
    clk            5128     5613       11       11        511
    axi_clk         124      124        1        1        124

The chain capacity is 11 x 512 = 5,632 places for 5,614 flops, so one
more copy per chain would not fit. The scan-shift simulation passes through
all 76 chains of the finished top (28,986 flops).

3 Hold into the tiles
=====================

Flat timing of r11 (both netlists and every SPEF, ``make
signoff-step-flat-func-ff``) read -0.2 ps of hold at FF from a column copy
of ``bc_photon[3]`` into tile 4, where the top's run with the tile's model
read +2.6 ps. The finish now takes the cells of every path into a tile with
less than 8 ps of hold one flavour slower, its launching flop included, and
undoes a round that costs setup. On r12 this took the worst hold into a tile
from 3.4 ps to 7.1 ps with five input buffers, and four more cells took a
faster flavour for setup and slew::

    setup worst slack before            7.5 ps
    hold into tiles before              3.4 ps
    hold into tiles after               7.1 ps
    cells swapped                         9

4 RTL names
===========

The rtl check's points showed 53 registers of the RTL and 520 of the netlist
without a partner, and every other unproved register read one of them. The
registers' output nets have several names in the RTL, one for each port they
pass. ORFS synthesis keeps one of them, and a flattened reading of the RTL
keeps the smallest. Where the two differ, the proof pairs neither the
register nor its clones and copies, among them the reset tree's clones that
feed whole blocks. The experiments on r11's routed top, each judged with
``--only rtl``, are given in the following table.

=========================================================  =========================
Change to r11's final database                             Registers not proved
=========================================================  =========================
none                                                       4,120 of 5,513
22 registers with other names renamed by hand              4,105 of 5,480
every clone and copy folded into its original              0 of 5,252
every register renamed to its smallest RTL name            4 of 5,769 (random runs)
=========================================================  =========================

The finish now renames every register, with its clones, copies and their
nets, to the smallest RTL name of its output (885 registers in r12), after
a Yosys reading of the RTL. The same names are written to a copy of the
synthesized netlist (build/top/1_synth_named.v), which the configuration
names as the synthesized netlist, and to the chain list
(build/top/scan_chains_final.txt). On r11's database with these names,
equiv, rtl and size passed, but section 8 shows that this rtl pass held only
for the default seed.

5 ECO
=====

The finished top read -2.3 ps of hold at FF from ``scan_in[69]`` into the
first flop of its chain, through three RVT hold buffers, which no flavour
swap can slow. The ECO stage (``flow/eco.tcl``, now used by the top) repairs
hold below 5 ps and slew on the finished database, legalises in the band
and routes the top again on its guides.

The ECO stage reported the following on its own extraction::

    Start, extracted parasitics, flow constraints
    setup worst slack, ss               7.5 ps
    hold worst slack, ff               -2.3 ps
    cells added                          85
    nets changed                        357
    router violations                     0
    End, extracted parasitics, flow constraints
    setup worst slack, ss              10.6 ps
    hold worst slack, ff                3.4 ps

Repair added six hold buffers and 79 slew buffers. Its router took up the
whole top again on its guides, in 34 minutes with 12 threads. The ECO's
database (build/top/6_1_eco.odb) is the top's final database from this run on.

6 Sign-off
==========

``make signoff SIGNOFF_RECORD=--record`` was run whole for the first time, on
the tile of r06 and this top. The top's whole ``signoff`` run in it reads::

    PASS  slack        36 of 36 items passed, 223 s
    FAIL  clocks       15 of 16 items passed, 437 s
            fail port_skew/func/SS/clk: 0.048326 ns (at most 0.04705), u_merge.order1_valid_q$_SDFF_PN0_/CLK at 0.4501, mean 0.4018; 1 of 919 port registers over
    PASS  ir           2 of 2 items passed, 552 s
    FAIL  rtl          4 of 6 items passed, 894 s
            fail registers: 4116 of 5495 registers' next states differ from the RTL: ...
    PASS  drc          3 of 3 items passed, 1178 s
    SIGNOFF FAIL p0f_top (not signed off): 27 passed; failed: rtl, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The pending list had been emptied ahead of the run, on the strength of the
probes above, so the two misses ended the run as FAIL. They now stand in
signoff/pending, and the whole run was repeated (section 7). The tile's run
ended SIGNOFF PASS with 26 checks passed.

The sign-off figures of r11 and r12 are given in the following table.

==================================  ==============  ==============
Figure (sign-off)                   r11             r12
==================================  ==============  ==============
worst setup slack                   +1.7 ps         +10.6 ps
worst hold slack                    +2.6 ps         +3.4 ps
clock-pin slew at TT                55.0 ps         52.3 ps
port skew, clk at SS                44.6 ps         48.3 ps
static IR drop, VDD and VSS         2.82, 2.67 %    1.69, 1.61 %
registers not shown equal (rtl)     4,120           4,116
cell area                           5,602 um2       5,633 um2
power                               89.7 mW         89.8 mW
wire length                         422,876 um      443,230 um
==================================  ==============  ==============

The renaming did not carry over from r11 to r12. On r12 the registers that
have no partner are counters and enables of the matcher (photon_count_q,
m2_photons_q, m3_photons_q, m2_slot_q, m3_slot_q) besides those of r11.

7 make signoff
==============

Besides the two sign-off runs, ``make signoff`` ran the project's own checks
on the final databases, each also on its bad input. Its summary ends::

    FAIL  signoff-top                  SIGNOFF FAIL p0f_top (not signed off): 27 passed; failed: rtl, clocks; ...
    PASS  scan-top                     top: 76 chains, 28986 flops, PASS
    PASS  flat-func-ss                 ... FLAT PASS func ss: setup +10.6 ps, hold +24.5 ps
    PASS  flat-func-ff                 ... FLAT PASS func ff: setup +186.6 ps, hold +3.4 ps
    PASS  flat-shift-ff                ... FLAT PASS shift ff: setup +3785.0 ps, hold +3.4 ps
    PASS  top-utilization              PASS utilization: 42.8 % of 13166.9 um2 free of tiles, SRAMs and blockages, ...
    N/A   clock-slew                   does not apply, because no SDC in constraints/ sets set_max_transition, ...
    1 of 37 lines FAIL

The first pass of the flat sessions in func mode failed on parasitics: the
thirteen spare cluster inputs (clus_data[12:0]), which the design leaves
unread, have no wire since the ECO's route, and the flat script counted
their ports as drivers without parasitics (13 against a limit of 10). The
script now passes over an input port without loads, as it already did for a
cell pin, and the three func sessions were run again (``make
signoff-step-flat-func-ss`` and the like) before the summary was written.
Flat hold at FF is +3.4 ps, at the same path as in the top's own timing, so
no path into a tile, which read -0.2 ps flat in r11, reads less. The steps
tile-report, tile-report-negative and top-report were run once more as well,
because a dry run of the target (make -n) had overwritten their records.

8 Whole run with the open items listed
======================================

With the two rows in signoff/pending, the top's whole run was repeated
(``signoff run signoff/p0f_top.toml -j 6 --record``, commit 61c3313) and
ends::

    OPEN  clocks       15 of 16 items passed, 482 s
    OPEN  rtl          4 of 6 items passed, 1459 s
    PASS  drc          3 of 3 items passed, 1762 s
    SIGNOFF OPEN p0f_top (not signed off): 27 passed; open: rtl, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are the top's row in runs/signoff.csv.

The rtl miss was then probed on copies of the final database, each judged
with ``--only rtl`` (``--seed`` draws other random runs). Every unproved
register reads a clone or a column copy, directly or through other unproved
registers. The results are given in the following table.

===================================================  ================================
Database                                             Registers not proved, by seed
===================================================  ================================
r12 as built                                         4,116 (default), 4,105 (2), 4,108 (3)
r12, the 285 clones folded into their originals      0 on the default seed, 2 and 3
r12, only the 201 column copies folded               4,105 (default), 0 (2)
r11 with the RTL names                               0 (default), 4,119 (2), 4,120 (3)
r12, SI pins of the column copies as in r11          0 (default), 4,119 (2)
===================================================  ================================

With ``scan_en`` held at 0, as the check holds it, the SI pins do not reach
any register, yet rewiring them flips the result as a new seed does. The check
therefore pairs clones only on some draws, and its figure for this top says
little about the netlist. The row in signoff/pending now starts with
``tool:``. The specification requires the clones (no flop may drive more than
24 loads), so the design keeps them. equiv and gatesim pass on the same
netlist, and no own check stands in for the RTL-to-netlist proof yet.

9 Not done
==========

- The port-skew miss (1.3 ps at one register) was not worked on. The tree
  and the ECO's full route both move the clock arrivals, so a fix belongs in
  the clock tree stage and needs a rebuild from there.
- No own check stands in for the rtl item.
- The tile was not rebuilt, so its hold stays at +4.8 ps, which is about the
  difference that flat timing of other blocks has shown. Flat timing of r12
  reads no hold miss inside the tiles.
- The finish's swaps can change a flip-flop's flavour, where the plan has
  every flip-flop LVT. In r12 the slew pass took ``u_merge.order2_q[0][3]``
  to SLVT, and the hold pass changed only five input buffers.
