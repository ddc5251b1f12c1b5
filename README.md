# Karun-MP3C

Karun-MP3C is the model-predictive pulse-pattern controller of a
medium-voltage drive chip, built on sky130 at 102.4 MHz. Every sample from
the flux observer (one every 64 core cycles), it reads two rows of an
optimized pulse pattern from twelve 512x32 SRAMs, blends them, turns the
coming edges of each phase into switching instants, and lets one solver lane
per winding system shift its edges over 12 projected-gradient iterations so
that the flux error of its system is cancelled. Four lanes, hardened once and
placed four times, send their edges to the PWM timer in time order, 46 core
cycles after the sample strobe.

![Routed top level of build I17: SRAMs in the west, lanes in the east column](runs/layout.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the testbench and its coverage in
[doc/verification.rst](doc/verification.rst), chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Status

**Release 1.3 and build I17 after it: signed off at both levels with the
release bars, and utilization within the flow settings' 62% at every
level; the top's global-route against extracted slack misses its bound and
stays open.**
Release 1.3 runs edge selection's three phases through one datapath in
turn (review row K13, commit c8d9cdd), so the lane synthesizes at
294,810 um2 instead of 402,332. The latency goes from 42 to 46 cycles and
the shortest strobe spacing from 30 to 34. Since release 1.3 the route
stage balances the top's clock once more on its own global routes before
its table of the worst endpoints and brings it back to that table's
picture on the extracted routes (commit 168be1b, setting
`route_balance_to_grt`, on since commit 97cc438); the run-time technology
LEF gives met3 and met4 the kit deck's minimum hole area, which cleared a
met3 hole that had failed drc (commit a1c9619); and the final stage sizes
listed cells up by ECO on the routed database, which cleared one net that
sign-off read 0.004 ns over the slew limit (commit 8453489). On build I17
(commit 8453489) the lane fills 54.1% of its core at placement, all levels
with the SRAMs fill 60.20% of the top's core after routing, and the spread
of `clk` across the levels is 0.281 ns at ss against 0.300 ns. The lane
(`mp3c_lane`, run L16, whose layout I17 repeats byte for byte from I13)
and the top (`karun_mp3c`, run S-T23) pass `signoff run --release` on
I17. The project's own check that misses is listed in `signoff/pending`
with its figures: on the top's 200 worst endpoints, 14 read more than
0.29 ns better after extraction than on the global routes (37 on I14):
13 observer registers by at most 0.024 ns over the bound, and one data
path, 0.562 ns, two of whose nets the global router lays on met1 where the
detailed router uses met3 ([runs/correlation.rst](runs/correlation.rst)).
Releases 1.2,
1.1 and 1.0 (tags `v1.2`, `v1.1`, `v1.0`) stand as they were. The release
notes, [doc/release_notes.rst](doc/release_notes.rst), list the open item
with the known weaknesses and how to rebuild; the change and its closure
are recorded in [runs/utilization.rst](runs/utilization.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | 97cc438, L16 (the lane's layout of I13 to I17) |
| Core clock, lane | 9.766 ns at ss | setup +1.03 ns, hold +0.127 ns | 97cc438, L16 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | 8453489, S-T23 (layout of I17) |
| Core clock, top | 9.766 ns at ss | setup +0.901 ns, hold +0.027 ns | 8453489, S-T23 |
| Sample period | 64 cycles | 64 | 8453489, S-T23 (bench) |
| Latency, strobe to first edge | 50 cycles | 46 | 8453489, S-T23 (bench) |
| Die area | 9,038,670 um2 | 9,038,670 um2 | 8453489, S-T23 |
| Cells, all levels | about 90,000 | 176,336 synthesized (4 x 37,952 + 24,528) | 2a6df0e, L14 and S-T15 |
| Starting utilization | 55% | 55.0% at the floorplan, before the carry-over; 58.7% placed now | 24760db, P3; ccd56c4, I14 |
| Placed utilization, lane and top | 62% | lane 54.1%, top (all levels and SRAMs) 58.7% | ccd56c4, I14 (placement of I17 the same byte for byte) |
| Flat utilization after routing | 62% | 60.20% | 8453489, I17 |
| Static IR drop | 2% top, 1% lane | top 0.357%, lane 0.012% | 8453489, S-T23; 97cc438, L16 |
| Power, workload | | 178.04 mW (SRAMs and lanes estimated) | 8453489, S-T22 |
| GR against extracted slack | 290 ps on 200 endpoints | lane 0.195 ns, none over; top 0.562 ns, 14 over (pending) | 8453489, I17 |
| Stage losses on 200 endpoints | settings' margins | within them at both levels (top: 1.184 ns placement to tree against 1.35, 0.281 ns tree to global route against 0.65) | 8453489, I17 |
| Clock spread of clk, all levels | 0.300 ns | 0.281 ns at ss, 0.152 ns at ff | 8453489, I17 |
| Mutants caught | 85% all, 70% control | lane 28 of 30, 17 of 20; top 27 of 30, 18 of 20 | 97cc438, L16; 8453489, S-T23 |

## Hand-off

`make handoff` builds the block's hand-off for the chip top (GDS, netlists,
abstract, Liberty per corner, SPEF, chip-level constraints and a manifest)
into `build/karun_mp3c/handoff`, described in
[doc/handoff.rst](doc/handoff.rst). On I17 its views check passes at all
three corners (at the fast corner the model lies from 0.1885 ns below to
0.0001 ns above the layout, within -0.2090 to +0.0050 ns) and it writes
all 24 files with the manifest (commit 0336ae5). The flow's hand-off for the chip's next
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
`make gds` builds both levels from synthesis to GDS, in 16 to 19 minutes at
`FLOW_THREADS=8` in builds I8r, T11 and I9, and 14 to 21 minutes in I10 to
I17 (times vary between machines),
`make ci` runs what CI runs, `make checks` runs the project's own checks
(scan shift, unknowns after reset, flat timing, flat utilization, clock
spread, correlation), and `make signoff` rebuilds every level and runs the
whole sign-off, and `make release` runs its release bars. `make area-ledger`
sums each level's cell area by stage and by the step that added it. `make check-wide-freeze` runs the bench's wide-freeze run
(review row K9) alone, which sign-off's bench runs after the carry run.
