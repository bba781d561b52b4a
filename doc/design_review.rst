=====================================
Irenax-P0F design review
=====================================

1 Cases
=======

The plan was reviewed by readers who had no part in it and who were given only
the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. A second reading of the plan added
two cases (S1 and S2), the builds of both levels found three more (B1 to
B3), and a bench run with every input backlogged found B4. The following table gives each failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Run falls at strip beat 9 of event k while clusters of k+1 are
       buffered. Strips stop after k and clusters after k+1, whose peak maps
       never come, so the datapath never drains and every configuration
       access returns SLVERR until rst_n.
     - high
     - When run falls, every input keeps accepting until it has finished the
       highest event that any input has started. Drained means equal event
       counts on all three inputs and empty buffers and pipelines
       (specification, section 9).
     - Bench run ``test=run_stop``, which clears run at every beat position
       with the inputs out of step and checks drain, SRAM access and
       restart.
   * - R2
     - rst_n alone in mid-traffic with strips at beat 7 of event k and
       clusters in event k+2. The streams carry no event number, so later
       events pair clusters with the wrong peak maps.
     - high
     - Senders share rst_n and restart at event 0. The cluster word carries
       an 8-bit event number, and a mismatch is flagged and counted
       (specification, section 5.4).
     - Bench run ``test=rst_alone``, which checks the results after restart
       and that a cluster stream that does not restart is flagged.
   * - R3
     - Event 2 has two photons, so event 3's first record would go to event
       buffer b while the broadcaster still reads event 1 from it, which
       makes two accesses to a single-port SRAM in one cycle.
     - medium
     - The broadcaster has priority in every cycle and the matcher waits
       (specification, section 6).
     - Assertion in ``p0f_broadcaster`` of one access per SRAM per cycle,
       active in every bench run, with photon counts from 0 to NUM_PHOTONS
       in ``test=workload``.
   * - R4
     - The first interval formula ignored the 16 strip beats, and N above 16
       breaks the 16-cycle interval (24 cycles at N = 20).
     - high
     - Interval max(16, N, ceil(N(N-1)/16)), with N set within 12 to 16
       (specification, section 1).
     - ``FIGURE event_interval_cycles`` of ``test=workload`` against the
       limit of 16. The sizing record in runs/ gives the cell count at each
       N tried.
   * - R5
     - At N = 12 there are 66 pairs, so tiles 0 and 1 would get 9 and the
       rest 8, and the merge would join finished lists with unfinished ones.
     - medium
     - Every tile issues ceil(N(N-1)/16) pair slots and pads with invalid
       pairs (specification, section 7.1).
     - Assertion in ``p0f_merge`` that all eight ``list_valid`` pulses
       coincide, active in every bench run.
   * - R6
     - Ready and valid outputs stay high through the reset tree's latency, so
       beats accepted then are lost.
     - medium
     - Port registers take reset from the tree's entry stage and leave it
       after its last stage (specification, section 2.2).
     - Bench runs ``test=rst_alone``, ``test=axi_rst_alone`` and
       ``test=resets_min``, which check every ready and valid from the first
       cycle of reset and an access in the first cycle after it.
   * - R7
     - The stage budget assumed 50 ps of clock-to-output, but SDFHx1 at SS
       gives 77 to 94 ps (LVT) and 103 to 125 ps (RVT).
     - medium
     - Budget restated at about 730 ps with LVT flops and clock buffers, and
       stages planned at 620 to 650 ps (specification, section 12).
     - Placed timing of the tile at SS with scan flops, clock gates, derates
       and uncertainty (runs/).
   * - R8
     - Stage p02 needs six 3:2 levels and a 33-bit adder (830 to 944 ps),
       while p01 has about 490 ps.
     - medium
     - Three carry-save levels move into p01, and the root is spread so
       that the pipeline has eleven stages of 430 to 650 ps of logic
       (specification, section 7.3).
     - Stage-balance report on placed timing (runs/).
   * - R9
     - At least 64 tile chains plus the top's own need about 132 scan pins,
       while a 10 um channel offers about 104 on M5.
     - medium
     - Scan ports are spread along the south edge, on M7 over the lower
       tiles and on M5 in the channels.
     - Floorplan check script in CI (pin sides and layers).
   * - R10
     - The kit ships LEF and Liberty of fakeram7_128x64 and only an empty
       simulation stub.
     - low
     - LEF and Liberty are the kit's, and the project writes only the
       simulation model.
     - ``macros`` check of the top's sign-off run.
   * - S1
     - With two peak maps per plane and 15 clusters per event, the matcher
       frees a map only when an event's lookups end, so the next strips wait
       and the pattern repeats every 33 cycles, 16.5 cycles per event.
     - high
     - Three peak maps per plane, so that strips continue while the matcher
       restarts from the cluster buffer (specification, section 4.4).
     - Bench run with 12 to 15 clusters per event, measuring the interval.
   * - S2
     - Run clears at an event boundary. The registered ready is still high, so
       plane X accepts beat 0 of the next event and then stops, and the
       datapath never drains.
     - high
     - Streams stop at the output of their skid buffers, and beats waiting in
       a skid buffer are left out of the drained condition (specification,
       sections 4.1 and 9).
     - Bench run ``test=run_stop``, which also clears run at an event
       boundary with a beat offered and checks drain and restart.
   * - B1
     - Clock port skew at the top. In run r12 the port register
       ``u_merge.order1_valid_q`` was clocked 48.3 ps after the mean at SS,
       against 47.05 ps (5% of the period). In r13, 3 of 918 port registers
       were over at SS (57.5 ps at ``u_regfile.mismatch_count_q[11]``) and
       one clock pin read 70.3 ps of slew at TT against 60 ps. In r14 the
       tree stage had ``u_regfile.cal_write_data[9]`` at +24.9 ps and
       routing took it to 51.4 ps in sign-off; a leaf split in two groups
       29 um apart read 88.6 ps of slew at TT.
     - medium
     - The flow judges a port register as sign-off does (its arrival midway
       between early and late against the mean of those midpoints), and
       mends port registers and split leaves at the clock tree stage, at
       global route and in the ECO, each on its own parasitics; the ECO
       also counts the first flop of each scan chain.
     - ``clocks`` check of the top's sign-off run (items
       ``port_skew/func/SS/clk`` and ``slew/func/TT``): r18 passed, 22.3 ps
       at SS (0 of 918 over) and 42.2 ps of slew at TT.

   * - B2
     - Sign-off's RTL check paired the top's register clones and column
       copies with their RTL registers only on some random draws. In run r12
       it left 4,116 of 5,495 registers unproved on its default draw, while
       the same layout with the clones folded into their originals passed.
     - medium
     - The clones stay, because no flop may drive more than 24 loads. On the
       clean build r13 the check passed on its default draw and on two
       others, so its pending row was removed. An own proof of the top's RTL
       against its synthesized netlist (``scripts/rtl_proof``) runs beside
       it, and sign-off's ``equiv`` check ties that netlist to the final one.
     - ``rtl`` and ``equiv`` checks of the top's sign-off run, and the
       ``rtl-proof`` step of ``make signoff`` with its bad-input run (all
       passed in r13 and in r18).

   * - B3
     - The shift constraints held ``scan_en`` at 1, so no sign-off check
       timed its transitions. The flow timed them alone, with a multicycle
       of ten ``clk`` cycles whose hold check, into ``axi_clk`` registers,
       fell 8.5 ns early (run r08).
     - medium
     - The shift constraints leave ``scan_en`` free, so sign-off's shift
       mode times its transitions at the 10 ns shift clock at SS, TT and FF.
       The flow's multicycle on ``scan_en`` is five ``clk`` cycles (two
       ``axi_clk`` cycles), at most 4.24 ns inside a level against the
       4.97 ns that sign-off leaves, with its hold check at the launch edge.
     - ``slack`` check of both sign-off runs in mode shift at SS, TT and FF
       (r18: +3.204 ns at the tile, +3.435 ns at the top, at SS).
   * - B4
     - Every input valid in every cycle, events of 16, 16, 16, 16, 1, 0, 1,
       0, 15, 15, 16, 16, 16 and 16 clusters. Event 10 drains from the
       cluster buffer while the matcher waits one cycle for an event buffer,
       and the drain dropped its two reads in flight and read them again, so
       the wait cost three cycles and event 10 came 17 cycles after event 9.
       Over 2,400 events of 0, 1, 2, 15 or 16 clusters the interval was
       16.08 cycles, and the strip inputs were held.
     - high
     - Words read ahead are dropped only when their event's maps are not
       complete. While the matcher waits they are held, and a read in
       flight is read again in every such cycle (specification, section
       5.1).
     - Bench run ``test=boundaries,seed=11,then=backlog``, which checks every
       gap of the sequence and measures the interval and the strip holds
       over 2,400 events.

2 Mass window ECO
=================

The MASS_WINDOW change was reviewed before its patch was written, by a reader
who was given only the specification and the change. The reader worked the
window at 0, at its reset value and between the distances of one event, a
configuration write racing an event, each reset alone and scan through the
change, and reported the cases in the following table. Twenty-one further
cases came out clean, among them ties of distance, d equal to w, events with
fewer than four pairs and both resets together.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The top's ``clk`` chains hold 5,614 flops in 11 x 512 = 5,632 places.
       MASS_WINDOW takes 16 of the 18 free places, so three more flops (a
       register on the window compare, or more clones) need a twelfth chain
       and two more scan ports, which the change rules out.
     - high
     - The patch adds exactly the 16 MASS_WINDOW flops and no register in
       the compare, and the ECO places them on the free places of chains 64
       to 74, which then hold 5,630 flops (specification, section 2.4).
     - The ECO's chain list, which refuses a chain over 512 flops, and the
       ``window-scan`` step of ``make signoff``, a shift through every chain
       of the ECO's database.
   * - W2
     - The change does not say where the window is applied. Applied in the
       tile it needs a new tile port, and after the trigger-word register it
       eats into the 375 ps output budget.
     - medium
     - The window is applied in the merge to the entries that leave its
       third level, and the tile is unchanged (specification, section 8.1).
     - Bench run ``test=window_cuts``, whose trigger words come in the same
       cycles as release 1.1's, and the ECO's frozen check, which holds the
       tiles and every port.
   * - W3
     - Offset 0x014 answered SLVERR in release 1.1, so a write of 0 there
       was harmless. It now sets w to 0 and clears every entry.
     - medium
     - The interface document states both releases' answers at 0x014 and
       keeps 0x018 and 0x01C unmapped (section 2.3).
     - Bench runs ``test=axi`` (unmapped offsets, no alias into MASS_WINDOW)
       and ``test=window_axi`` (read-back, strobes, SLVERR while running).
   * - W4
     - The first access after ``rst_n`` is not pinned to a cycle, in release
       1.1 as now, so a first read or write of MASS_WINDOW may answer SLVERR
       or OKAY.
     - medium
     - No fix. The released text stands, since the edges are not given in
       the specification and the change does not ask for them.
     - Bench run ``test=window_rst`` accepts either answer in the first
       cycle after release, and checks that an OKAY write took effect.
   * - W5
     - "Read back at any time" does not hold during ``rst_n``, when every
       access completes with SLVERR and returns 0.
     - low
     - MASS_WINDOW is read under the rules of every register (interface
       document, section 2.1).
     - Bench run ``test=window_rst``, reads and writes during reset.
   * - W6
     - "Kept" is not defined. An invalid entry is all zeros, so its d of 0
       passes any window, and two photons at w = 10 could give ``pairs`` = 4.
     - low
     - An entry is kept when it is valid and its d is at most w, and every
       other entry is all zeros (specification, section 8.1).
     - Bench run ``test=window_cuts`` against the model, and the model's own
       tests of the window.
   * - W7
     - The change does not say whether an event with no kept entry still
       sends a trigger word.
     - low
     - ``trig_valid`` still comes once per event, and EVENT_COUNT counts it
       (specification, section 8.1).
     - Bench run ``test=window_cuts`` at w = 0, which compares every
       trigger word with the model's.
   * - W8
     - The plan's list of datapath configuration, its reset table and its
       scan counts still describe release 1.1 alone.
     - low
     - Sections 2.2, 2.4 and 9 of the specification name MASS_WINDOW and
       give both releases' figures.
     - Bench run ``test=window_axi``, a MASS_WINDOW write while running.
   * - W9
     - In shift mode ``trig_valid`` and ``trig_word`` carry chain data,
       against "all zeros in every other cycle". This holds in release 1.1
       too.
     - low
     - The specification says so in section 2.4.
     - Text only, since no functional check reads the ports in shift mode.
