Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner. Placement runs use ideal clocks, routed runs the flow's figures
after extraction, and sign-off runs the sign-off command's. Layouts repeat
exactly at one thread count. T5 to S-T2 were built with ``FLOW_THREADS=6``
and T7 with 4, at which T6's inputs gave T6's figures again. I1 and its
trials were built with 8, as CI builds, and the trials I1-a to I1-d with 4. C3 to C5 rerun only the top's route and final stages on I1's database before routing, at 8 threads but C4 at 6. I1-f reruns the top from its tree stage at 6, and I2 was built with 8. O1 to O6 rerun I2's top at 8 threads in a work tree of their own, O1 from placement, O2 to O4 from the global-route stage and O5 and O6 the route stage on O4's database after hold repair, and I3 was built with 8. T1 to T3 rerun I3's top from its tree stage at 8 threads in work trees of their own, and I4 was built with 8. T4 reruns I4's top from its tree stage, T5 and T6 from T4's route stage, T7 from T4's global-route stage and T8 and T9 from T7's route stage, all at 8 threads in work trees of their own, and I5 and I6 were built with 8. I7 was built with 8 from an empty build folder. I8, after the lead limit, was built with 8 with every stage redone, and T10 reran it from synthesis at 8 with a step that moved repeaters back between their driver and loads. I8r rebuilt I8 on a replaced machine from an empty build folder at 8, T11 reran both levels from synthesis at 8 with the long-net and repeater steps, and I9 was built with 8 with every stage redone. I10 to I14, on the phase-serial RTL, were built with 8 from an empty build folder on, each redoing the stages that its changes reached, and D1, T12 and T13 rerun I12's top from its route stage at 8 threads in work trees of their own. T14, T16, T18 and T19 rerun I14's top from its global-route stage, and T17 its route stage on T14's database, at 8 threads (T16 and T19 at 7) in work trees of their own; T15 was stopped in its route stage. I16 was built with 8 from an empty build folder, I17 with 8 in I16's folder, redoing the stages that its changes reached, and T20 reran I16's top from its route stage at 6 threads in a work tree of its own and was stopped there. I17r rebuilt I17 on a replaced machine from an empty build folder at 8, and I18, after the RTL mends of commit 23092b1, was built with 8 in I17r's folder with every stage redone; I19 rebuilt I18's top with commit 5ec0bac at 8, and I18's folder was then restored from a copy; L19 and S-T26 are the runs of ``make release`` at commit 33568f5 on I18. I20, after the RTL mends of commit 5679c53, was built with 8 from an empty build folder; L20 and S-T27 renew the record on it (the top without drc and lvs), and L21 and S-T28 are the runs of ``make release`` at commit 9fb7eda on I20.
Records:
:doc:`synthesis-sizing`, :doc:`placement-timing`, :doc:`routing-first-pass`,
:doc:`top-closure`, :doc:`signoff-lane`, :doc:`signoff-top`,
:doc:`correlation`, :doc:`clock-tree`, :doc:`top-antenna-slew`,
:doc:`carry-over`, :doc:`closure`, :doc:`power`, :doc:`utilization`.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - S1
     - 2d99710
     - lane, 6 / 8 / 12 slots
     - synthesis
     -
     -
     -
     -
     -
     - 42,000 / 49,166 / 64,502 cells
   * - P1
     - f90e053
     - lane
     - placement
     - -0.022
     - -0.035
     - not run
     -
     -
     - 59.8% of 646,719 um2
   * - P1
     - f90e053
     - top
     - placement
     - -2.075
     - -92.3
     - not run
     -
     -
     - 8,908,299 um2 core
   * - P2
     - 886f070
     - top
     - placement
     - -1.642
     - -152.9
     - not run
     -
     -
     -
   * - P3
     - 24760db
     - lane
     - placement
     - +0.049
     - 0
     - not run
     -
     -
     - 43,369 cells synthesized
   * - P3
     - 24760db
     - top
     - placement
     - +0.556
     - 0
     - not run
     -
     -
     - 23,385 cells synthesized
   * - R1
     - 1aca248
     - lane
     - GDS
     - +0.622
     - 0
     - +0.116
     - 0
     - 0
     - 68.4%
   * - T5
     - e33aa1f
     - top
     - GDS
     - -0.590
     - -1.842
     - +0.087
     - 0
     - 0
     - 73.1%
   * - L2
     - e33aa1f
     - lane
     - sign-off
     - +0.712
     - 0
     - +0.096
     - 0
     - 0
     - 26 passed, electrical failed
   * - S-T1
     - e33aa1f
     - top
     - sign-off
     - -0.604
     - -1.713
     - +0.087
     - 0
     - 0
     - 24 passed, 7 failed
   * - T6
     - 3d3896a
     - top
     - GDS
     - -0.023
     - -0.100
     - +0.090
     - 0
     - 0
     - 73.2%
   * - L3
     - 3d3896a
     - lane
     - sign-off
     - +0.605
     - 0
     - +0.097
     - 0
     - 0
     - SIGNOFF PASS, 27 checks
   * - S-T2
     - 3d3896a
     - top
     - sign-off
     - +0.086
     - 0
     - +0.087
     - 0
     - 0
     - 28 passed, antenna and electrical failed
   * - T7
     - ca35d66 and the changes of top-antenna-slew
     - top
     - GDS
     - +0.262
     - 0
     - +0.093
     - 0
     - 0
     - 73.4%
   * - S-T3
     - as T7
     - top
     - sign-off, antenna, electrical and timing only
     - +0.327
     - 0
     - +0.055
     - 0
     - not run
     - antenna, electrical and timing passed
   * - I1
     - ac7fe90
     - lane
     - GDS
     - +0.791
     - 0
     - +0.149
     - 0
     - 0
     - 486,916 um2, 75.3%
   * - I1
     - ac7fe90
     - top
     - GDS
     - +0.433
     - 0
     - +0.121
     - 0
     - 0
     - 458,422 um2, 73.4%
   * - I1-a
     - ac7fe90, lane outline 382,811 um2
     - both
     - top global route failed
     - lane +0.564
     - 0
     - lane +0.154
     - top GRT-0116
     - -
     - lane 61.0% placed
   * - I1-b
     - as I1-a, area priced higher at placement
     - lane
     - GDS
     - +0.472
     - 0
     - +0.158
     - 0
     - 0
     - 60.1% placed
   * - I1-d
     - ac7fe90, all nets routed again after the limit rounds
     - top
     - GDS
     - +0.428
     - 0
     - +0.121
     - 0
     - 0
     - top gap 0.561 ns
   * - L4
     - b6da686 (layout of I1)
     - lane
     - sign-off
     - +0.961
     - 0
     - +0.138
     - 0
     - 0
     - SIGNOFF PASS, 26 checks
   * - S-T4
     - b6da686 (layout of I1)
     - top
     - sign-off
     - +0.514
     - 0
     - +0.125
     - 0
     - 0
     - SIGNOFF PASS, 29 checks
   * - C3
     - d447000 with the aim raised each round (not kept), from I1's 6_hold
     - top
     - GDS
     - +0.391
     - 0
     - +0.070
     - 0
     - 0
     - spread of clk 0.336 ns
   * - C4
     - d447000, from I1's 6_hold, six threads
     - top
     - GDS
     - +0.403
     - 0
     - +0.073
     - 0
     - 0
     - 458,996 um2
   * - C5
     - dc49211, from I1's 6_hold
     - top
     - GDS
     - +0.433
     - 0
     - +0.066
     - 0
     - 0
     - spread of clk 0.373 ns
   * - I1-f
     - d447000 with the tree stage's setup repair on failing paths only (not kept), six threads
     - top
     - GDS
     - +0.471
     - 0
     - +0.035
     - 0
     - 0 (1 antenna net)
     - 474,519 um2; top gap 0.659 ns
   * - I2
     - dc49211
     - lane
     - GDS
     - +0.791
     - 0
     - +0.149
     - 0
     - 0
     - 486,916 um2, 75.3% (as I1)
   * - I2
     - dc49211
     - top
     - GDS
     - +0.433
     - 0
     - +0.066
     - 0
     - 0
     - 459,003 um2, 73.4%
   * - L5
     - d5a310e (layout of I2)
     - lane
     - sign-off
     - +0.961
     - 0
     - +0.138
     - 0
     - 0
     - SIGNOFF PASS, 27 checks
   * - S-T5
     - d5a310e (layout of I2)
     - top
     - sign-off
     - +0.570
     - 0
     - +0.084
     - 0
     - 0
     - SIGNOFF PASS, 30 checks
   * - O1
     - ddc0584, with the branch nets named as their buffers
     - top
     - GDS
     - +0.410
     - 0
     - -0.032
     - 0
     - 0
     - 462,323 um2; gap 0.636 ns, 46 over; largest stage loss 0.878 ns
   * - O2
     - O1 and the balance on the global routes
     - top
     - GDS
     - +0.428
     - 0
     - +0.006
     - 0
     - 0
     - 467,233 um2; gap 0.360 ns, 11 over; spread 0.711 ns
   * - O3
     - O2 and clock drivers sized for slew before the routed balance
     - top
     - GDS
     - +0.428
     - 0
     - -0.006
     - 0
     - 0
     - 467,243 um2; gap 0.360 ns, 13 over; spread 0.385 ns
   * - O4
     - O3 and hold repair of obs_data on the global routes
     - top
     - GDS
     - +0.404
     - 0
     - +0.130
     - 0
     - 0
     - 467,383 um2; gap 0.408 ns, 13 over
   * - O5
     - 7e84109 (O4 and the routed aim at the 0.75 quantile)
     - top
     - GDS
     - +0.438
     - 0
     - +0.127
     - 0
     - 0
     - 467,199 um2; gap 0.143 ns, none over; spread 0.447 ns
   * - O6
     - O5 and late units sized up (not kept)
     - top
     - GDS
     - +0.438
     - 0
     - +0.127
     - 0
     - 0
     - 467,227 um2; gap 0.156 ns; spread 0.447 ns
   * - I3
     - 1f1f826
     - lane
     - GDS
     - +0.791
     - 0
     - +0.149
     - 0
     - 0
     - 486,916 um2, 75.3% (as I2)
   * - I3
     - 1f1f826
     - top
     - GDS
     - +0.438
     - 0
     - +0.127
     - 0
     - 0
     - 467,199 um2, 73.5% (as O5)
   * - L6
     - 1f1f826 (layout of I3 and I2)
     - lane
     - sign-off
     - +0.961
     - 0
     - +0.138
     - 0
     - 0
     - SIGNOFF PASS, 28 checks
   * - S-T6
     - 1f1f826 (layout of I3)
     - top
     - sign-off
     - +0.554
     - 0
     - +0.094
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, with --record after a run that failed record only
   * - T1
     - I3 and leaves balanced on both route stages
     - top
     - GDS
     - +0.405
     - 0
     - +0.111
     - 4 gcells
     - 0
     - 464,048 um2; gap 0.250 ns, none over; spread 0.330 ns
   * - T2
     - T1, the lane's tree with the late derate, single-way drivers sized
     - top
     - GDS
     - +0.452
     - 0
     - +0.120
     - 8 gcells
     - 0
     - 464,210 um2; gap 0.229 ns, none over; spread 0.277 ns
   * - T3
     - 2ea613d (T2 and the leaves of ctl_clk)
     - top
     - GDS
     - +0.423
     - 0
     - +0.116
     - 0
     - 0
     - 461,722 um2; gap 0.221 ns, none over; spread 0.237 ns
   * - I4
     - 2ea613d
     - lane
     - GDS
     - +0.791
     - 0
     - +0.149
     - 0
     - 0
     - 486,916 um2, 75.3% (as I3)
   * - I4
     - 2ea613d
     - top
     - GDS
     - +0.423
     - 0
     - +0.116
     - 0
     - 0
     - 461,722 um2, 73.4% (as T3)
   * - S-T7
     - 2ea613d (layout of I4)
     - top
     - sign-off
     - +0.553
     - 0
     - +0.107
     - 0
     - 0
     - SIGNOFF FAIL: clocks (25 register clock pins over 150 ps at tt, worst 157.62 ps); lvs and levels, as the lane's run L7 had not finished when it started
   * - L7
     - 2ea613d (layout of I4, I3 and I2)
     - lane
     - sign-off
     - +0.961
     - 0
     - +0.138
     - 0
     - 0
     - SIGNOFF PASS, 28 checks
   * - T4
     - I4, leaves held to 0.21 ns of slew
     - top
     - GDS
     - +0.533
     - 0
     - +0.100
     - 2 gcells
     - 0
     - 462,109 um2; gap 0.333 ns, 2 over; spread 0.236 ns
   * - T5
     - T4, route leaf tolerance 0.04 ns
     - top
     - GDS
     - +0.446
     - 0
     - +0.100
     - as T4
     - 0
     - 461,949 um2; gap 1.379 ns, 4 over; spread 0.243 ns
   * - T6
     - T4, route aim at the 0.75 quantile
     - top
     - GDS
     - not read
     - not read
     - not read
     - as T4
     - not read
     - gap 0.422 ns, 16 over; spread 0.236 ns
   * - T7
     - T4, slow clock nets sized on the global routes
     - top
     - GDS
     - +0.553
     - 0
     - +0.079
     - 0
     - 0
     - 463,879 um2; gap 0.452 ns, 3 over; spread 0.200 ns
   * - T8
     - T7, route leaf tolerance 0.06 ns
     - top
     - GDS
     - +0.569
     - 0
     - +0.128
     - as T7
     - 0
     - 463,369 um2; gap 0.450 ns, 3 over; spread 0.213 ns
   * - T9
     - T7, no routed leaf balance but for slew
     - top
     - GDS
     - +0.584
     - 0
     - +0.128
     - as T7
     - 0
     - 461,720 um2; gap 0.451 ns, 1 over; spread 0.290 ns
   * - I5
     - 0a5a61a
     - lane
     - GDS
     - +0.791
     - 0
     - +0.149
     - 0
     - 0
     - 486,916 um2, 75.3% (as I4)
   * - I5
     - 0a5a61a
     - top
     - GDS
     - +0.423
     - 0
     - +0.116
     - 0
     - 0
     - 461,752 um2, 73.4%; gap 0.221 ns, none over; spread 0.237 ns
   * - S-T8
     - 0a5a61a (layout of I5)
     - top
     - sign-off, stopped
     - not read
     - not read
     - not read
     - 0
     - not run
     - clocks failed (6 register clock pins over 150 ps at tt, worst 152.61 ps); 23 checks passed; stopped before drc, lvs, rtl, mutants and the checks after them when I6 was started
   * - I6
     - 62e5b1c
     - lane
     - GDS
     - +0.791
     - 0
     - +0.149
     - 0
     - 0
     - 486,916 um2, 75.3% (as I5)
   * - I6
     - 62e5b1c
     - top
     - GDS
     - +0.423
     - 0
     - +0.116
     - 0
     - 0
     - 461,913 um2, 73.4%; gap 0.222 ns, none over; spread 0.237 ns
   * - S-T9
     - 62e5b1c (layout of I6)
     - top
     - sign-off
     - +0.553
     - 0
     - +0.106
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, with --record; clock slew at tt 131.81 ps
   * - I7
     - 52a9420
     - lane and top
     - GDS
     - lane +0.791, top +0.423
     - 0
     - lane +0.149, top +0.116
     - 0
     - 0
     - from an empty build folder at 8 threads; final DEF of both levels byte for byte as I6's; project checks as I6's
   * - L8
     - 8a970b0 (layout of I7)
     - lane
     - sign-off, --release
     - +0.961
     - 0
     - +0.138
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, release bars; 476,064 um2, 75.3%
   * - S-T10
     - 8a970b0 (layout of I7)
     - top
     - sign-off, --release
     - +0.553
     - 0
     - +0.106
     - 0
     - 0
     - SIGNOFF PASS, 31 checks with record, release bars; clock slew at tt 131.82 ps; port skew 0.136 ns
   * - I8
     - c9067bb
     - lane
     - GDS
     - +0.736
     - 0
     - +0.146
     - 0
     - 0
     - lead limit (row K9); 481,770 um2, 74.5%; gap 0.191 ns, none over
   * - I8
     - c9067bb
     - top
     - GDS
     - +0.543
     - 0
     - +0.080
     - 0
     - 0
     - 461,733 um2, 73.4%; gap 0.931 ns, 7 over; placement to tree 1.445 ns at one endpoint; spread 0.216 ns; flat utilization 65.14%
   * - T10
     - bb71af2 with the repeater step (not kept)
     - top
     - GDS
     - +0.420
     - 0
     - +0.076
     - 0
     - 0
     - 87 and 43 repeaters moved, farthest 2,041 um; gap 0.522 ns, 20 over; placement to tree 1.409 ns; spread 0.202 ns
   * - L9
     - c9067bb (layout of I8)
     - lane
     - sign-off, --only with --record
     - +0.909
     - 0
     - +0.143
     - 0
     - not run
     - record renewed: 51,399 cells at synthesis, 470,918 um2, 12.04 mW
   * - S-T11
     - c9067bb (layout of I8)
     - top
     - sign-off, --only with --record
     - +0.618
     - 0
     - +0.087
     - 0
     - not run
     - record renewed; its power (141.28 mW) left the lanes out, because L9's folder was emptied while it ran
   * - L10
     - 57f7945 (layout of I8)
     - lane
     - sign-off, --release
     - +0.909
     - 0
     - +0.143
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, release bars; IR 0.012%; mutants 27 of 30, 15 of 20
   * - S-T11b
     - 1b93ce1 (layout of I8)
     - top
     - sign-off, --only power with --record
     - not read
     - not read
     - not read
     - 0
     - not run
     - power renewed after L10: 189.42 mW, each lane at its own 12.04 mW
   * - S-T12
     - bca6b1b (layout of I8)
     - top
     - sign-off, --release
     - +0.618
     - 0
     - +0.087
     - 0
     - 0
     - SIGNOFF PASS, 31 checks with record, release bars; 189.42 mW; IR 0.361%; clock slew at tt 130.15 ps; port skew 0.152 ns; mutants 28 of 30, 17 of 20
   * - L11
     - bca6b1b (layout of I8)
     - lane
     - sign-off, --only mutants
     - not read
     - not read
     - not read
     - 0
     - not run
     - bench with the two-entry case: 27 of 30, 15 of 20, mutant 0 still survives

   * - L11b
     - ac68818 (RTL and bench)
     - lane
     - sign-off, --only mutants
     - not read
     - not read
     - not read
     - 0
     - not run
     - 27 of 30, 15 of 20 again; mutant 0 matched to the pick of m = 4 and k = 4 in its mutated netlist, which no list uses under the lead limit
   * - I8r
     - ac68818
     - lane and top
     - GDS
     - lane +0.736, top +0.543
     - 0
     - lane +0.146, top +0.080
     - 0
     - 0
     - on a replaced machine from an empty build folder at 8 threads; both final DEFs byte for byte as I8's
   * - T11
     - ac68818 with the long-net and repeater steps
     - lane and top
     - GDS
     - lane +0.736, top +0.414
     - 0
     - lane +0.146, top +0.063
     - 0
     - 0
     - lane DEF as I8's; top 449,410 um2, 73.3%; gap 0.279 ns, none over; placement to tree -0.205 ns; spread 0.231 ns; flat utilization 65.01%
   * - I9
     - 3e6975d
     - lane and top
     - GDS
     - lane +0.736, top +0.414
     - 0
     - lane +0.146, top +0.063
     - 0
     - 0
     - every stage redone at 8 threads; both final DEFs byte for byte as T11's
   * - L12
     - bc2f4a1 (layout of I9, the lane's as I8's)
     - lane
     - sign-off, --release
     - +0.909
     - 0
     - +0.143
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, release bars; 470,918 um2; 12.04 mW
   * - S-T13
     - bc2f4a1 (layout of I9)
     - top
     - sign-off, --only with --record
     - +0.546
     - 0
     - +0.049
     - 0
     - not run
     - record renewed after L12: 405,602 um2 of cells, 189.31 mW
   * - S-T14
     - 1a4f99d (layout of I9)
     - top
     - sign-off, --release
     - +0.546
     - 0
     - +0.049
     - 0
     - 0
     - SIGNOFF PASS, 31 checks with record, release bars; 189.31 mW; IR 0.361%; clock slew at tt 136.09 ps; port skew 0.089 ns at ss (0.126 ns at tt); mutants 28 of 30, 17 of 20
   * - I10
     - c8d9cdd
     - lane and top
     - GDS
     - lane +0.783, top +0.256
     - 0
     - lane +0.157, top +0.065
     - 0
     - 0
     - phase-serial edge selection; lane 373,628 um2 (57.8%); top: 3 antenna misses at lane input pins (met3 ratios 590 to 608 against 400)
   * - I11
     - c8d9cdd with a first form of 0c6fa75
     - lane
     - GDS
     - +0.933
     - 0
     - +0.159
     - 0
     - 0
     - port buffers moved to their pins (347), but repair rebuffered 31 pin nets with a new first cell 250 um in; top not finished
   * - I12
     - 0c6fa75
     - lane and top
     - GDS
     - lane +0.871, top +0.112
     - 0
     - lane +0.129, top +0.066
     - 0
     - 0
     - lane inputs' first cells at their pins (363 moved), largest met3 stub 90 um2; top antenna 0; top correlation 2.132 ns, 37 over; first extracted-route round cost 0.54 ns of setup
   * - D1
     - 0c6fa75 (I12's database)
     - top
     - route stage with endpoint tables inside it
     - +0.112
     - 0
     - -
     - 0
     - 0
     - diagnostic: after detailed routing 1 endpoint over 290 ps (mean -0.067 ns), after the clock balance 40 (mean -0.168 ns)
   * - T12
     - 2a6df0e's route stage on I12's database
     - top
     - GDS
     - +0.652
     - 0
     - +0.062
     - 0
     - 0
     - 5% slew margin on the extracted routes with setup repair after it; correlation 0.439 ns, 36 over
   * - T13
     - T12 without the route stage's leaf balance
     - top
     - GDS
     - +0.759
     - 0
     - +0.033
     - 0
     - 0
     - correlation 0.371 ns, 20 over, mean -0.176 ns; not kept
   * - I13
     - 2a6df0e
     - lane and top
     - GDS
     - lane +0.871, top +0.652
     - 0
     - lane +0.129, top +0.062
     - 0
     - 0
     - lane ECO of two diodes on _21624_; top as T12; utilization 54.1% lane placed, 58.7% top placed, 60.19% flat; clock spread 0.271 ns ss; correlation top 0.439 ns, 36 over (pending)
   * - L13
     - 0c6fa75 (layout of I12)
     - lane
     - sign-off, --release
     - +1.03
     - 0
     - +0.127
     - 0
     - 0
     - SIGNOFF FAIL, antenna only: _21624_ on met4 at 2982 against 2952
   * - L14
     - 2a6df0e (layout of I13)
     - lane
     - sign-off, --release
     - +1.03
     - 0
     - +0.127
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, release bars; 362,440 um2; 9.31 mW; mutants 28 of 30, 17 of 20
   * - S-T15
     - 2a6df0e (layout of I13)
     - top
     - sign-off, --only with --record
     - +0.869
     - 0
     - +0.041
     - 0
     - not run
     - record renewed after L14: 410,190 um2 of cells, 177.54 mW
   * - S-T16
     - 2a6df0e (layout of I13)
     - top
     - sign-off, --release
     - +0.869
     - 0
     - +0.041
     - 0
     - 0
     - SIGNOFF FAIL, 30 passed, electrical only: u_tables.u_sram0.u_macro/dout0[20] 28.84 fF against 27.56 (the flow read 27.0)
   * - I14
     - ccd56c4
     - lane and top
     - GDS
     - lane +0.871, top +0.653
     - 0
     - lane +0.129, top +0.062
     - 0
     - 0
     - 10% capacitance margin on the extracted routes; lane DEF and GDS as I13's; flat 60.19%, spread 0.272 ns ss; correlation top 0.441 ns, 37 over (pending)
   * - S-T17
     - ccd56c4 (layout of I14)
     - top
     - sign-off, --release
     - +0.869
     - 0
     - +0.041
     - 0
     - 0
     - SIGNOFF PASS, 31 checks with record, release bars; 177.54 mW; IR 0.356%; mutants 27 of 30, 18 of 20
   * - T14
     - ccd56c4 with the route stage bringing the clock back to its table's picture (no balance before the table)
     - top
     - GDS
     - +0.724
     - 0
     - +0.066
     - 0
     - 0
     - correlation 0.508 ns, 1 over; the picture itself had the observer leaves 0.19 ns below the median, which the route stage kept (leaves 5.540 to 5.959 ns); not kept
   * - T15
     - T14 with long_net_um 400
     - top
     - route stage, stopped
     - +0.133 (first extracted round)
     - -
     - -
     - 0
     - -
     - 3,427 nets held to met3-met4; detailed routing 230 to 274 s a pass; stopped
   * - T16
     - T14 with long_net_um 550
     - top
     - GDS
     - +0.825
     - 0
     - +0.065
     - 0
     - 0
     - correlation 3.741 ns, 2 over (u_interp.row_angles[207], next_angles[207] behind a chain of six slew buffers); 2 antenna misses; not kept
   * - T17
     - 168be1b's route stage on T14's database after hold repair
     - top
     - GDS
     - +0.723
     - 0
     - +0.053
     - 0
     - 0
     - balance on the route stage's own global routes before its table, then back to its picture; correlation 0.560 ns, 1 over (u_interp.normalized[2]); flat spread 0.265 ns ss, 0.153 ns ff
   * - T18
     - T17 with met1's global-route adjustment 0.60
     - top
     - GDS
     - +0.409
     - 0
     - +0.093
     - 0
     - 0
     - correlation 0.482 ns, 1 over, and 1.401 ns lost from placement to tree against 1.350; not kept
   * - T19
     - T17 with met1's global-route adjustment 0.55
     - top
     - GDS
     - +0.331
     - 0
     - +0.085
     - 0
     - 0
     - correlation 0.402 ns, 44 over; not kept
   * - I15
     - 168be1b
     - lane and top
     - GDS
     - lane +0.871, top +0.723
     - 0
     - lane +0.129, top +0.053
     - 0
     - 0
     - the route stage balances the clock before its table and brings it back to that table's picture; top as T17 and lane as I14 byte for byte; correlation top 0.560 ns, 1 over (pending); spread 0.265 ns ss, 0.153 ns ff; flat 60.20%
   * - L15
     - 168be1b (layout of I15, the lane's as I13's)
     - lane
     - sign-off, --release
     - +1.03
     - 0
     - +0.127
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, release bars; 362,440 um2; 9.31 mW; IR 0.012%; mutants 28 of 30, 17 of 20
   * - S-T18
     - 168be1b (layout of I15)
     - top
     - sign-off, --only with --record
     - +0.903
     - 0
     - +0.023
     - 0
     - not run
     - record renewed after L15: 411,420 um2 of cells, 178.01 mW (a first record run before L15 in the new build folder counted no lane power, 140.79 mW, and was not kept)
   * - S-T19
     - 168be1b (layout of I15)
     - top
     - sign-off, --release
     - +0.903
     - 0
     - +0.023
     - 0
     - 1
     - SIGNOFF FAIL, 30 passed, drc only: one m3.7 (met3 hole under 0.2 um2) at (2605.91, 2031.99), beside lane 3's west edge; the setting that made I15 is off since 6c5d1e1 and the settings build I14 again; runs/signoff.csv keeps the record of I14's layout (S-T15), restored after S-T18
   * - I16
     - 97cc438
     - lane and top
     - GDS
     - lane +0.871, top +0.725
     - 0
     - lane +0.129, top +0.038
     - 0
     - 0
     - the run-time technology LEF gives met3 and met4 a minimum hole area (a1c9619) and the route stage returns to its table's clock picture (route_balance_to_grt on); lane as I14 byte for byte, top global-route table as I15's; correlation top 0.565 ns, 14 over (pending); spread 0.281 ns ss, 0.152 ns ff
   * - L16
     - 97cc438 (layout of I16, the lane's as I13's)
     - lane
     - sign-off, --release
     - +1.03
     - 0
     - +0.127
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, release bars; 9.31 mW; as L15
   * - S-T20
     - 97cc438 (layout of I16)
     - top
     - sign-off, --only with --record
     - +0.902
     - 0
     - +0.027
     - 0
     - not run
     - 411,365 um2 of cells, 178.04 mW; not kept as the record (S-T22 replaces it)
   * - S-T21
     - 97cc438 (layout of I16)
     - top
     - sign-off, --release
     - +0.902
     - 0
     - +0.027
     - 0
     - 0
     - SIGNOFF FAIL, 30 passed, electrical only: net37712 (load_slew50275/X to rebuffer3422/A) at 0.754 ns of slew at ss against 0.75, with 0.1715 pF of wire where the flow's extraction reads 0.1578 pF and 0.700 ns; drc passes, so the m3.7 hole of S-T19 is gone
   * - T20
     - I16 with 5,749 nets over 250 um held to met3-met4 in the route stage only
     - top
     - detailed route, stopped
     - -
     - -
     - -
     - 5,106, then 1,340, then 0
     - 432 antenna violations after the first detailed route
     - aimed at the met1 spans of u_interp.normalized[2]'s nets; stopped in its antenna rounds, not kept
   * - I17
     - 8453489
     - lane and top
     - GDS
     - lane +0.871, top +0.726
     - 0
     - lane +0.129, top +0.038
     - 0
     - 0
     - I16 with load_slew50275 sized up to buf_6 by the final stage's ECO list (only that cell free to move, 11.26 um2); lane as I14 byte for byte; correlation top 0.562 ns, 14 over (pending); spread 0.281 ns ss, 0.152 ns ff; flat 60.20%
   * - S-T22
     - 8453489 (layout of I17)
     - top
     - sign-off, --only with --record
     - +0.901
     - 0
     - +0.027
     - 0
     - not run
     - record: 411,368 um2 of cells, 178.04 mW, wire 4.830 m; runs/signoff.csv
   * - S-T23
     - 8453489 (layout of I17)
     - top
     - sign-off, --release
     - +0.901
     - 0
     - +0.027
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, release bars; IR 0.357%; mutants 27 of 30, 18 of 20; runs/signoff-top.rst
   * - I17r
     - 2b12778
     - lane and top
     - GDS
     - lane +0.871, top +0.726
     - 0
     - lane +0.129, top +0.038
     - 0
     - 0
     - I17 rebuilt on a replaced machine from an empty build folder: final DEFs byte for byte as I17's (lane b1bdf109, top 22b2395c)
   * - I18
     - 23092b1 (and 905a5bc, which changes no stage input)
     - lane and top
     - GDS
     - lane +0.791, top +0.494
     - 0
     - lane +0.135, top +0.076
     - 0
     - 0
     - RTL mends of carry-over ordering, the carry-over test's bounds and the table hand-over over resets; no ECO list (the I17 lists move to flow/eco/i17); final DEFs lane 19fb58b2, top 6d9f11ab; lane 387,977 um2, 60.0%; correlation top 0.605 ns, 4 over (pending), lane 0.156 ns; spread 0.278 ns ss, 0.146 ns ff; flat 61.03%
   * - L17
     - 905a5bc (layout of I18)
     - lane
     - sign-off, --release (make release)
     - +0.979
     - 0
     - +0.150
     - 0
     - 0
     - SIGNOFF FAIL, 27 passed, record only: figures moved from I17's (cell area, power, synthesized cells, wire); IR 0.009%; mutants 26 of 30, 17 of 20
   * - S-T24
     - 905a5bc (layout of I18)
     - top
     - sign-off, --release (make release)
     - +0.499
     - 0
     - +0.060
     - 0
     - 0
     - SIGNOFF FAIL, 29 passed, record (figures moved) and levels (L17) only; drc and lvs pass; IR 0.357%; mutants 26 of 30, 17 of 20; then make checks: all pass but correlation (top 0.605 ns, 4 over)
   * - L18
     - 905a5bc (layout of I18)
     - lane
     - sign-off, --only with --record
     - +0.979
     - 0
     - +0.150
     - 0
     - not run
     - record: 377,125 um2 of cells, 9.99 mW, 38,722 synthesized cells; runs/signoff.csv
   * - S-T25
     - 905a5bc (layout of I18)
     - top
     - sign-off, --only with --record
     - +0.499
     - 0
     - +0.060
     - 0
     - not run
     - record: 426,124 um2 of cells, 182.52 mW, wire 4.693 m; runs/signoff.csv
   * - I19
     - 5ec0bac
     - top (lane as I18)
     - GDS
     - +0.508
     - 0
     - +0.069
     - 0
     - 0
     - the control port forgets a handed access also when a control reset abandons its transfer at the core's release; new top synthesis (25,220 cells); correlation 0.545 ns with 9 over (u_interp.beta_low[2][4] 0.5 ns worse extracted) and tree-to-global-route loss 1.336 ns at u_lane0/codes[45] against 0.65; not kept, commit 33568f5 returns to I18's RTL
   * - L19
     - 33568f5 (layout of I18)
     - lane
     - sign-off, --release (make release)
     - +0.979
     - 0
     - +0.150
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, release bars; IR 0.009%; mutants 27 of 30, 17 of 20 (the lead-limit mutant now caught; the phase-b freeze flag of a lowered slot survives and cannot be caught)
   * - S-T26
     - 33568f5 (layout of I18)
     - top
     - sign-off, --release (make release)
     - +0.499
     - 0
     - +0.060
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, release bars; IR 0.357%; 182.52 mW; mutants 27 of 30, 18 of 20; then the project's checks: scan shift, unknowns, flat timing, flat utilization 61.03%, clock spread 0.278 ns pass, correlation fails (top 0.605 ns, 4 over), so make release fails: not signed off
   * - I20
     - 5679c53
     - lane and top
     - GDS
     - lane +0.847, top +0.808
     - 0
     - lane +0.157, top +0.092
     - 0
     - 0
     - carry-over reaches 2n + n_x edges behind j0 (far edges), core reset two core edges longer, register transfers served through a core reset; no ECO; final DEFs lane f5709512, top a6b9d07e; lane 389,879 um2, 60.3%; correlation top 0.200 ns, none over, lane 0.185 ns; stage losses top 0.559 and 0.438 ns; spread 0.260 ns ss, 0.166 ns ff; flat 61.18%; synthesized 37,023 and 24,866 cells
   * - L20
     - 9becc91 (layout of I20)
     - lane
     - sign-off with --record
     - +0.951
     - 0
     - +0.152
     - 0
     - 0
     - SIGNOFF PASS, 27 passed; record: 379,027 um2 of cells, 10.21 mW, 37,023 synthesized cells; IR 0.011%; mutants 27 of 30, 17 of 20; runs/signoff.csv
   * - S-T27
     - 9becc91 (layout of I20)
     - top
     - sign-off, --only (all but drc and lvs) with --record
     - +0.746
     - 0
     - +0.093
     - 0
     - not run
     - SIGNOFF PARTIAL, 28 passed; record: 432,580 um2 of cells, 182.18 mW, wire 4.670 m, 24,850 synthesized cells; IR 0.357%; mutants 27 of 30, 17 of 20; runs/signoff.csv
   * - L21
     - 9fb7eda (layout of I20)
     - lane
     - sign-off, --release (make release)
     - +0.951
     - 0
     - +0.152
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, release bars; IR 0.011%; mutants 27 of 30, 17 of 20
   * - S-T28
     - 9fb7eda (layout of I20)
     - top
     - sign-off, --release (make release)
     - +0.746
     - 0
     - +0.093
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, release bars; IR 0.357%; 182.18 mW; mutants 27 of 30, 17 of 20; then the project's checks: scan shift, unknowns in both orders, hand-over, flat timing (setup +0.772 ns, hold +0.119 ns at ff), flat utilization 61.18%, clock spread 0.260 ns and correlation (top 0.200 ns, none over) pass, so make release passes: signed off
