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

**Release 1.1: signed off at both levels with the release bars after the
lead limit of carry-over; the top's correlation flow check and some project
checks open.** Release 1.1 adds the lead limit of review row K9: a list
holds no edge at or past j0 + min(2n_x, 2n), so a freeze window wider than
the sample period, or a solver that pulls edges in for two samples, no
longer makes a later list start again and switch edges twice. Build I8 redid
every stage of both levels at 8 threads, and a clean clone rebuilt its final
DEFs byte for byte. The lane (`mp3c_lane`, run L10) and the top
(`karun_mp3c`, run S-T12) pass `signoff run --release` on it. The lane's
flow checks hold (global route within 0.191 ns of extraction), and the
spread of `clk` across the levels is 0.216 ns at ss against 0.300 ns. The
block's hand-off is complete, its views check passing at all three corners.
The project's own checks that miss are listed in `signoff/pending` with
their figures: at the top, global-route slack lies up to 0.931 ns from
extracted slack on 7 of the 200 worst endpoints (against 290 ps), and one
endpoint loses 1.445 ns from placement to the tree against its 1.35 ns
margin (review row K12; release 1.0's layout met both); and placed and
routed utilization stay over the settings' 62% (63.6% and 65.14% at the
top, 71.2% placed in the lane). Release 1.0 (tag `v1.0`, runs L8 and S-T10)
had both flow checks holding and the K9 case open. The release notes,
[doc/release_notes.rst](doc/release_notes.rst), list the open items with
the known weaknesses and how to rebuild; the closure is recorded in
[runs/closure.rst](runs/closure.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | 57f7945, L10 (layout of I8) |
| Core clock, lane | 9.766 ns at ss | setup +0.909 ns, hold +0.143 ns | 57f7945, L10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | bca6b1b, S-T12 (layout of I8) |
| Core clock, top | 9.766 ns at ss | setup +0.618 ns, hold +0.087 ns | bca6b1b, S-T12 |
| Sample period | 64 cycles | 64 | bca6b1b, S-T12 (bench) |
| Latency, strobe to first edge | 50 cycles | 42 | bca6b1b, S-T12 (bench) |
| Die area | 9,038,670 um2 | 9,038,670 um2 | bca6b1b, S-T12 |
| Cells, all levels | about 90,000 | 229,624 synthesized (4 x 51,399 + 24,028) | c9067bb, L9 and S-T11 |
| Starting utilization | 55% | 55.0% at the floorplan, before the carry-over; 63.6% placed now | 24760db, P3; c9067bb, I8 |
| Static IR drop | 2% top, 1% lane | top 0.361%, lane 0.012% | bca6b1b, S-T12; 57f7945, L10 |
| Power, workload | | 189.42 mW (SRAMs and lanes estimated) | bca6b1b, S-T12 |
| GR against extracted slack | 290 ps on 200 endpoints | lane 0.191 ns; top 0.931 ns, 7 over (open) | c9067bb, I8 |
| Stage losses on 200 endpoints | settings' margins | lane within them; top placement to tree 1.445 ns of 1.35 at one endpoint (open) | c9067bb, I8 |
| Clock spread of clk, all levels | 0.300 ns | 0.216 ns at ss, 0.171 ns at ff | c9067bb, I8 |
| Mutants caught | 85% all, 70% control | lane 27 of 30, 15 of 20; top 28 of 30, 17 of 20 | 57f7945, L10; bca6b1b, S-T12 |

## Hand-off

`make handoff` builds the block's hand-off for the chip top (GDS, netlists,
abstract, Liberty per corner, SPEF, chip-level constraints and a manifest)
into `build/karun_mp3c/handoff`, described in
[doc/handoff.rst](doc/handoff.rst). On I8 its views check passes at all
three corners and it writes all 24 files with the manifest (commit
126586a). The flow's hand-off for the chip's next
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
sums each level's cell area by stage and by the step that added it. `make check-wide-freeze` runs the bench's wide-freeze run
(review row K9) alone, which sign-off's bench runs after the carry run.
