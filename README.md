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

![Routed top level of build I18: SRAMs in the west, lanes in the east column](runs/layout.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the testbench and its coverage in
[doc/verification.rst](doc/verification.rst), chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Status

**Not signed off.** `make release` on build I18 (commit 33568f5,
runs L19 and S-T26) passes the sign-off command with the release
bars at both levels and every project check but one: on the top's 200
worst setup endpoints, 4 read more than 0.29 ns better after extraction
than on the global routes, worst 0.605 ns at `u_interp.lane_angle[2]`,
the end of a 6.8 ns repeater chain from the observer sample register,
whose long wires and launch clock the global-route estimate reads 0.52 ns
and 0.21 ns slower than extraction does (`signoff/pending`,
[runs/correlation.rst](runs/correlation.rst)).

Build I18 carries the RTL of commit 23092b1: carried slots are lowered so
that every phase's edges leave in edge order, the carry-over test counts
turns of the phase angle and holds for d from -(T_x + n) to n_x, and a
table access taken by the control port survives either reset and both,
while table transfers wait out a core reset (review rows K15 to K20,
[runs/carry-over.rst](runs/carry-over.rst)). The latency stays 46 cycles
and the shortest strobe spacing 34. I18 needs no ECO. The ECO lists of
build I17 in `flow/eco/i17` name cells and nets of the old netlists and
run at commit 8453489. Releases 1.3, 1.2, 1.1 and 1.0 (tags `v1.3` to
`v1.0`) stand as they were. The release notes,
[doc/release_notes.rst](doc/release_notes.rst), list the open item with
the known weaknesses and how to rebuild.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off, `make release` | SIGNOFF PASS and every project check | not signed off: the command passes at both levels, and the correlation check fails | 33568f5, L19, S-T26 and the checks of that run |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | 33568f5, L19 (layout of I18) |
| Core clock, lane | 9.766 ns at ss | setup +0.979 ns, hold +0.150 ns | 33568f5, L19 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | 33568f5, S-T26 (layout of I18) |
| Core clock, top | 9.766 ns at ss | setup +0.499 ns, hold +0.060 ns | 33568f5, S-T26 |
| Sample period | 64 cycles | 64 | 33568f5, S-T26 (bench) |
| Latency, strobe to first edge | 50 cycles | 46 | 33568f5, S-T26 (bench) |
| Die area | 9,038,670 um2 | 9,038,670 um2 | 33568f5, S-T26 |
| Cells, all levels | about 90,000 | 179,859 synthesized (4 x 38,722 + 24,971) | 33568f5, L19 and S-T26 |
| Starting utilization | 55% | 55.0% at the floorplan, before the carry-over; 59.13% placed now | 24760db, P3; 23092b1, I18 |
| Placed utilization, lane and top | 62% | lane 55.5%, top (all levels and SRAMs) 59.13% | 23092b1, I18 |
| Flat utilization after routing | 62% | 61.03% | 33568f5, I18 (checks of the release run) |
| Static IR drop | 2% top, 1% lane | top 0.357%, lane 0.009% | 33568f5, S-T26 and L19 |
| Power, workload | | 182.52 mW (SRAMs and lanes estimated) | 33568f5, S-T26 |
| GR against extracted slack | 290 ps on 200 endpoints | lane 0.156 ns, none over; top 0.605 ns, 4 over (pending) | 33568f5, I18 (checks of the release run) |
| Stage losses on 200 endpoints | settings' margins | within them at both levels (top: 0.469 ns placement to tree against 1.35, 0.284 ns tree to global route against 0.65) | 33568f5, I18 (checks of the release run) |
| Clock spread of clk, all levels | 0.300 ns | 0.278 ns at ss, 0.146 ns at ff | 33568f5, I18 (checks of the release run) |
| Mutants caught | 85% all, 70% control | lane 27 of 30, 17 of 20; top 27 of 30, 18 of 20 | 33568f5, L19 and S-T26 |

## Hand-off

`make handoff` builds the block's hand-off for the chip top (GDS, netlists,
abstract, Liberty per corner, SPEF, chip-level constraints and a manifest)
into `build/karun_mp3c/handoff`, described in
[doc/handoff.rst](doc/handoff.rst). On I18 its views check passes at all
three corners (at the fast corner the model lies from 0.2130 ns below to
0.0001 ns above the layout, within -0.2225 to +0.0050 ns) and it writes
all 24 files with the manifest (commit 2a96667). The flow's hand-off for the chip's next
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
`FLOW_THREADS=8` in builds I8r, T11 and I9, 14 to 21 minutes in I10 to
I17, and 13 minutes (I17r, from an empty build folder) and 8 minutes (I18)
on the current machine (times vary between machines),
`make ci` runs what CI runs, `make checks` runs the project's own checks
(scan shift, unknowns after reset, flat timing, flat utilization, clock
spread, correlation), `make signoff` rebuilds every level, runs the
sign-off command at both levels and then the project's own checks, and
fails when any of them fails, and `make release` does the same with the
release bars. `make area-ledger`
sums each level's cell area by stage and by the step that added it. `make check-wide-freeze` runs the bench's wide-freeze run
(review row K9) alone, which sign-off's bench runs after the carry run.
