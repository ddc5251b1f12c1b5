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

![Routed top level of build I20: SRAMs in the west, lanes in the east column](runs/layout.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
floorplan in [doc/floorplan.rst](doc/floorplan.rst), the constraints in
[doc/constraints.rst](doc/constraints.rst), the testbench and its coverage in
[doc/verification.rst](doc/verification.rst), chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## Status

**Signed off.** `make release` on build I20 (commit 9fb7eda, runs L21
and S-T28) passes the sign-off command with the release bars at both
levels and every project check: scan shift, unknowns in both reset
orders, the table hand-over, flat timing, flat utilization, clock spread,
and global-route against extracted slack (top 0.200 ns, none of 200
endpoints over 0.29 ns). `signoff/pending` is empty.

Build I20 carries the RTL of commit 5679c53: carry-over holds while a
list starts at most 2n + n_x edges before j0, so edges that the angle
passes in one sample or that a step of the modulation index moves behind
it are switched at once; the core reset passes two more core registers,
so the control port never takes a table transfer at an edge at which the
core domain is in reset; and through a core reset the control port serves
register transfers whatever its table hand-over holds, the first one
clearing it (review rows K21 to K24,
[runs/carry-over.rst](runs/carry-over.rst)). The latency stays 46 cycles
and the shortest strobe spacing 34. I20 needs no ECO. The ECO lists of
build I17 in `flow/eco/i17` name cells and nets of older netlists and
run at commit 8453489. Releases 1.3, 1.2, 1.1 and 1.0 (tags `v1.3` to
`v1.0`) stand as they were. The release notes,
[doc/release_notes.rst](doc/release_notes.rst), list the known weaknesses
and how to rebuild.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Sign-off, `make release` | SIGNOFF PASS and every project check | SIGNOFF PASS at both levels with the release bars, and every project check passes | 9fb7eda, L21, S-T28 and the checks of that run |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | 9fb7eda, L21 (layout of I20) |
| Core clock, lane | 9.766 ns at ss | setup +0.951 ns, hold +0.152 ns | 9fb7eda, L21 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | 9fb7eda, S-T28 (layout of I20) |
| Core clock, top | 9.766 ns at ss | setup +0.746 ns, hold +0.093 ns | 9fb7eda, S-T28 |
| Sample period | 64 cycles | 64 | 9fb7eda, S-T28 (bench) |
| Latency, strobe to first edge | 50 cycles | 46 | 9fb7eda, S-T28 (bench) |
| Die area | 9,038,670 um2 | 9,038,670 um2 | 9fb7eda, S-T28 |
| Cells, all levels | about 90,000 | 172,942 synthesized (4 x 37,023 + 24,850) | 9fb7eda, L21 and S-T28 |
| Starting utilization | 55% | 55.0% at the floorplan, before the carry-over; 59.14% placed now | 24760db, P3; 5679c53, I20 |
| Placed utilization, lane and top | 62% | lane 55.6%, top (all levels and SRAMs) 59.14% | 5679c53, I20 |
| Flat utilization after routing | 62% | 61.18% | 9fb7eda, I20 (checks of the release run) |
| Static IR drop | 2% top, 1% lane | top 0.357%, lane 0.011% | 9fb7eda, S-T28 and L21 |
| Power, workload | | 182.18 mW (SRAMs and lanes estimated) | 9fb7eda, S-T28 |
| GR against extracted slack | 290 ps on 200 endpoints | lane 0.185 ns, top 0.200 ns, none over | 9fb7eda, I20 (checks of the release run) |
| Stage losses on 200 endpoints | settings' margins | within them at both levels (top: 0.559 ns placement to tree against 1.35, 0.438 ns tree to global route against 0.65) | 9fb7eda, I20 (checks of the release run) |
| Clock spread of clk, all levels | 0.300 ns | 0.260 ns at ss, 0.166 ns at ff | 9fb7eda, I20 (checks of the release run) |
| Mutants caught | 85% all, 70% control | lane 27 of 30, 17 of 20; top 27 of 30, 17 of 20 | 9fb7eda, L21 and S-T28 |

## Hand-off

`make handoff` builds the block's hand-off for the chip top (GDS, netlists,
abstract, Liberty per corner, SPEF, chip-level constraints and a manifest)
into `build/karun_mp3c/handoff`, described in
[doc/handoff.rst](doc/handoff.rst). On I20 its views check passes at all
three corners (at the fast corner the model lies from 0.1650 ns below to
0.0001 ns above the layout, within -0.2119 to +0.0050 ns) and it writes
all 24 files with the manifest (commit 7b47d42). The flow's hand-off for the chip's next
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
I17, and 13 minutes (I17r, from an empty build folder), 8 minutes (I18) and
10 minutes (I20, from an empty build folder, with `make views`) on the
current machine (times vary between machines),
`make ci` runs what CI runs, `make checks` runs the project's own checks
(scan shift, unknowns after reset, the table hand-over from power-up,
flat timing, flat utilization, clock spread, correlation), `make signoff` rebuilds every level, runs the
sign-off command at both levels and then the project's own checks, and
fails when any of them fails, and `make release` does the same with the
release bars. `make area-ledger`
sums each level's cell area by stage and by the step that added it. `make check-wide-freeze` runs the bench's wide-freeze run
(review row K9) alone, which sign-off's bench runs after the carry run.
