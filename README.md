# Karun-MP3C

Karun-MP3C is the model-predictive pulse-pattern controller of a
medium-voltage drive chip, built on sky130 at 102.4 MHz. Every sample from
the flux observer (one every 64 core cycles), it reads two rows of an
optimized pulse pattern from twelve 512x32 SRAMs, blends them, turns the
coming edges of each phase into switching instants, and lets one solver lane
per winding system shift its edges over 12 projected-gradient iterations so
that the flux error of its system is cancelled. Four lanes, hardened once and
placed four times, send their edges to the PWM timer in time order, 42 core
cycles after the sample strobe.

![Routed top level: SRAMs in the west, lanes in the east column](runs/layout.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the testbench and its coverage in
[doc/verification.rst](doc/verification.rst), chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Status

**Release 1.0: signed off at both levels with the release bars, both flow
checks and the clock spread holding, and some project checks open.** The
lane (`mp3c_lane`, run L8) and the top (`karun_mp3c`, run S-T10) each pass
`signoff run --release` at commit 8a970b0, on build I7, made from an empty
build folder at 8 threads; I7's layouts are I6's byte for byte (commit
62e5b1c), which runs L7 and S-T9 signed off before. The requirements' two
flow checks hold at both levels: global-route slack lies within 0.191 ns
(lane) and 0.222 ns (top) of extracted slack on the 200 worst endpoints,
against 290 ps, and no stage loses more than its margin. The spread of
`clk` across the levels is 0.237 ns at ss against 0.300 ns. The RTL holds
the carry-over of sent edges (review row S1), which grew each lane by 18%
after the outline was frozen at 3,797.76 by 2,380.00 um. The project's own
checks that still miss are listed in `signoff/pending` with their figures:
placed and routed utilization over the settings' 62% (63.5% and 65.38% at
the top, 70.8% placed in the lane), the hand-off views check at the slow
corner (one of 902 port checks, `s_axi_rvalid`, 0.029 ns past its
allowance, traced to the model's linear reading between load points, on
the side of safety), and a carry-over case that a freeze window wider than
the sample period opens (review row K9). The release notes,
[doc/release_notes.rst](doc/release_notes.rst), list them with the known
weaknesses and how to rebuild; the closure is recorded in
[runs/closure.rst](runs/closure.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | 8a970b0, L8 (layout of I7, as I6) |
| Core clock, lane | 9.766 ns at ss | setup +0.961 ns, hold +0.138 ns | 8a970b0, L8 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | 8a970b0, S-T10 (layout of I7, as I6) |
| Core clock, top | 9.766 ns at ss | setup +0.553 ns, hold +0.106 ns | 8a970b0, S-T10 |
| Sample period | 64 cycles | 64 | 8a970b0, S-T10 (bench) |
| Latency, strobe to first edge | 50 cycles | 42 | 8a970b0, S-T10 (bench) |
| Die area | 9,038,670 um2 | 9,038,670 um2 | 8a970b0, S-T10 |
| Cells, all levels | about 90,000 | 219,928 synthesized (4 x 48,975 + 24,028) | b6da686, L4 and S-T4 |
| Starting utilization | 55% | 55.0% at the floorplan, before the carry-over; 63.5% placed now | 24760db, P3; 62e5b1c, I6 |
| Static IR drop | 2% top, 1% lane | top 0.363%, lane 0.012% | 8a970b0, S-T10 and L8 |
| Power, workload | | 192.49 mW (SRAMs and lanes estimated) | 8a970b0, S-T10 |
| GR against extracted slack | 290 ps on 200 endpoints | lane 0.191 ns; top 0.222 ns | 62e5b1c, I6; 52a9420, I7 |
| Stage losses on 200 endpoints | settings' margins | within them; top placement to tree 0.878 ns of 1.35 | 62e5b1c, I6; 52a9420, I7 |
| Clock spread of clk, all levels | 0.300 ns | 0.237 ns at ss, 0.129 ns at ff | 62e5b1c, I6; 52a9420, I7 |
| Mutants caught | 85% all, 70% control | lane 28 of 30, 15 of 20; top 27 of 30, 16 of 20 | 8a970b0, L8 and S-T10 |

## Hand-off

`make handoff` builds the block's hand-off for the chip top (GDS, netlists,
abstract, Liberty per corner, SPEF, chip-level constraints and a manifest)
into `build/karun_mp3c/handoff`, described in
[doc/handoff.rst](doc/handoff.rst). Its views check fails at the slow
corner on I7 (row `handoff_views` of `signoff/pending`), so `make handoff`
stops before the manifest. The flow's hand-off for the chip's next
blocks (set-up lists, RC and margin tables, correlation report and a
bring-up guide) is [doc/flow_handoff.rst](doc/flow_handoff.rst).

## Tools

The project needs the sign-off command `signoff`, which judges every level;
its verdict is the project's sign-off. It also needs the team's synthesis,
place-and-route, simulation and equivalence tools, whose calls and versions
are kept in [tools/](tools/README.rst). Open tools (OpenROAD, KLayout,
Verilator, Icarus Verilog) make pictures, GDS merges and the project's own
checks. Only the sky130 kit is used.

## Building and testing

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design and bench checks at both levels.
`make gds` builds both levels from synthesis to GDS in six to twelve minutes at
`FLOW_THREADS=8`,
`make ci` runs what CI runs, `make checks` runs the project's own checks
(scan shift, unknowns after reset, flat timing, flat utilization, clock
spread, correlation), and `make signoff` rebuilds every level and runs the
whole sign-off, and `make release` runs its release bars. `make area-ledger`
sums each level's cell area by stage and by the step that added it. `make check-wide-freeze` runs the bench's wide-freeze run,
which the design fails today and which signoff/pending lists (review row K9).
