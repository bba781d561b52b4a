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

![Placed tile](doc/figures/tile_place.png)

## Targets and results

STATUS_TABLE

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
