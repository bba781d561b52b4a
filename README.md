# Irenax-P0F

Irenax-P0F is the two-photon neutral-pion finder of one detector quadrant of a
photon trigger processor. It finds the peaks of two preshower strip planes,
matches them with calorimeter clusters into photon records, evaluates the
invariant mass of every photon pair of an event and reports the four pairs
nearest a programmed reference mass in a 128-bit trigger word, one event every
16 cycles. It is built in ASAP7 at 1.0625 GHz (941 ps) as two levels: the tile
`p0f_tile`, hardened once and placed eight times, and the top `p0f_top`, which
holds the front end, seven SRAMs, the broadcast, the merge and the AXI4-Lite
slave.

![Routed tile](doc/figures/tile_route.png)

The routed tile (run r03). The placed top is shown in doc/figures/top_place.png.

## Targets and results

The design is **not signed off**. The tile's whole `signoff` run at commit
cd80028 ends SIGNOFF OPEN: 25 checks pass, 7 are N/A, and gatesim and record
are open (signoff/pending). Its sign-off figures are setup +90.6 ps (SS), hold
+6.1 ps (FF), IR drop 0.18%, clock-pin slew 32.5 ps and port skew 11.2 ps. The
top has had no whole run. The table below gives each target of the specification against the
latest figure, the run that produced it (records in runs/) and the commit of
that run. Figures marked *flow* come from the project's own OpenROAD reports,
not from sign-off. CI passed all nine of its steps on a clean clone of commit
cd80028 (about 15 minutes).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Event interval | 16 cycles | 16.00 (`FIGURE event_interval_cycles`) | bench workload, 09bd2c3 | met in `signoff --only bench` |
| Testbench | every run passes | 12 of 12 top runs, 6 tile unit runs | CI, 09bd2c3 | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | CI, 09bd2c3 | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 at each level | CI, 09bd2c3 | met; two survivors argued unobservable |
| Pair latency | identical, at most 26 cycles | 11 cycles for every pair | `scripts/pair_latency.py`, 09bd2c3 | met |
| Tile setup at SS, 941 ps | slack >= 0 | +90.6 ps routed (*flow*) | r03, 6c3d766 | sign-off not run |
| Tile hold at FF | slack >= 0 | +6.1 ps routed (*flow*) | r03, 6c3d766 | sign-off not run |
| Tile placed timing | within 5% of the period | +65.8 ps | r02, 09bd2c3 | met |
| Top placed timing | within 5% of the period | +3.0 ps setup, -11.1 ps hold before the clock tree | r05, cd80028 | met for setup; global route overflows (20,336) over the SRAMs |
| Stage balance | within 150 ps of the tightest | 115.8 ps spread routed (*flow*) | r03, 6c3d766 | sign-off not run |
| Flop fanout | at most 24 loads after routing | 23 (*flow*), 169 clones | r03, 6c3d766 | clones not yet on scan chains |
| SLVT share | at most 32% | tile 13.3%, top 14.9% placed (20.8% synthesized) | r03, r05 | met in flow |
| Tile outline | near 1:1.2, 62% start | 63.936 x 76.680 um, 1.199, 62.3% | r02, 09bd2c3 | met |
| Top floorplan | channels at most 10 um | 9.072 um, die 283.824 x 202.500 um | r05, cd80028 | met |
| Scan | chains of at most 512 flops | tile 8 x 343, top 11 x 467 and 1 x 124 | r02, r05 | tile chains flushed in CI |
| Static IR drop | 1% tile, 2% top | 0.64% tile estimate at placement (*flow*) | r02 | sign-off not run |
| Sizes | tile 26,000, top 17,000 cells (ceilings 52,000 and 34,000) | tile 20,429; top 36,034 synthesized, 32,731 without buffers and ties | r01, r05 | planned sizes corrected; top over its ceiling when buffers count |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF OPEN (gatesim, record); top not run | tile whole run, cd80028 | open |

Open items stand in signoff/pending. The tile's clone registers are not yet on
its scan chains, the top has no clock tree or routing yet and its global route
overflows over the SRAMs, and neither level has had a whole sign-off run.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: formats, arithmetic, resets, floorplan, budgets |
| doc/interface.rst | ports, registers, responses and the outcome where requests meet |
| doc/design_review.rst | the review table with the test or run that covers each case |
| doc/integration.rst | clocks, resets, ports, scan and power for chip integration |
| runs/README.rst | the table of runs, with a record of each run that decided something |
| signoff/pending | every open sign-off item with its figure |

## Tools

The project needs the installed tools listed below. `signoff` is the project's
sign-off command: only its SIGNOFF PASS at both levels signs the design off.

| Tool | Use |
|---|---|
| signoff | sign-off checks at both levels, configured in signoff/ |
| OpenROAD-flow-scripts ($FLOW_HOME) | synthesis (Yosys with read_slang) |
| OpenROAD | the project's own floorplan, grid, placement, clock tree, routing and ECO stages |
| Verilator, Icarus Verilog | testbench, scan-shift and four-state simulations |
| KLayout | GDS streaming and layout pictures |
| Python 3 | the reference model and its case generator |

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model tests, bench, coverage and mutants at both levels, both levels through placement, early sign-off and the floorplan checks |
| `make tile-place`, `make top-place` | a level through detailed placement, in build/LEVEL/ |
| `make tile-route`, `make tile-final` | the tile through routing and GDS |
| `make tile-views` | the tile's hand-off views in build/views/ |
| `make signoff` | every level rebuilt and signed off, with the project's own checks |

build/ is a link to a folder under /var/cache on the development machines and
a plain folder elsewhere. Every stage reruns when the content of its inputs
changes.
