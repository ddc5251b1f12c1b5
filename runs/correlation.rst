Global route against extraction
===============================

The requirements ask that, on the 200 worst setup endpoints, the slack after
global route lies within 290 ps of the slack after OpenRCX extraction, and
that no stage loses more slack on those endpoints than its margin in the flow
settings. ``make check-correlation`` measures both. The builds below were
made one after the other in one work tree at ``FLOW_THREADS=4``, C0 to C5 from
commit ca35d66 and C6 to C8 from 351dada, with the changes each row names. C7
is commit f88d4a3, and a second build of it (C9) gave the same figures.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Lane gap, worst / over
     - Top gap, worst / over
     - Top overflow (tracks)
     - Flat utilization
   * - C0
     - ca35d66 as it was
     - 0.720 / 211
     - 1.909 / 36
     - 23,870
     - 63.0% (as recorded)
   * - C1
     - RC table fitted to extraction, first fit
     - 0.455 / 25
     - 0.559 / 65
     -
     -
   * - C2
     - fit repeated on C1 and scaled by 0.97, channels sized from the
       router's counts
     - 0.396 / 13
     - 0.791 / 82
     - 4,427
     - 61.24%
   * - C3
     - margins from the losses of C2
     - 0.332 / 2
     - 0.363 / 6
     - 4,969
     - 61.96%
   * - C4
     - met3 and met4 at the rules' value, met1 0.56, margins from C3
     - 0.381 / 37
     - 0.555 / 32
     - 4,103
     - 61.84%
   * - C5
     - shares of C3, margins over C2 to C4 (351dada)
     - 0.332 / 2
     - 0.512 / 8
     - 5,198
     - 61.96%
   * - C6
     - global routes timed at the slow corner alone, hold repaired from
       each corner's own estimate, shares refitted to taut routes
     - 0.153 / 0
     - 0.285 / 0
     - 5,371
     -
   * - C7
     - the top's shift-mode hold repair mends only the ends that miss
       (f88d4a3)
     - 0.153 / 0
     - 0.244 / 0
     - 5,038
     - 61.97%
   * - C8
     - margins from the losses of C6 and C7
     - 0.174 / 0
     - 0.712 / 90
     - 7,626
     - 62.06%

C7 holds the bound at both levels, with the stage losses within their
margins and the flat utilization under the 62% limit. C8 is not kept (see
Margins).

The estimate
------------

With two corners in a session the router's global-route estimate runs a
met1 stub from every pin to the centre of its gcell and prices it with
met1's capacitance, and a session with one corner prices taut routes. Up to
C5 every stage after placement timed both corners in one session, and the
layer shares were fitted to the stub estimate. On the routed lane of C5 the
two estimates compare with extraction as follows (median of estimated over
extracted capacitance, shares of C5):

.. list-table::
   :header-rows: 1

   * - Extracted net capacitance (fF)
     - Nets
     - One corner
     - Two corners
   * - under 2
     - 29,539
     - 0.73
     - 1.48
   * - 2 to 5
     - 13,351
     - 0.79
     - 1.00
   * - 5 to 10
     - 5,584
     - 0.83
     - 0.89
   * - 10 to 30
     - 5,721
     - 0.86
     - 0.82
   * - 30 to 100
     - 3,247
     - 0.83
     - 0.73
   * - over 100
     - 141
     - 0.83
     - 0.71

The taut estimate is off by one factor for short and long nets alike, which
a per-layer share can correct, while the stub estimate reads short nets heavy
and long nets light, which no share can. The route stage therefore times its
global routes in sessions of one corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Corners
     - Work
   * - global route
     - slow
     - first routes and their endpoint table, limit and setup repair,
       routes again, estimate written to SPEF
   * - estimate
     - fast
     - the same routes' estimate written to SPEF
   * - hold
     - slow and fast
     - hold repair on the two SPEFs, so that it sees setup as the global
       route session does
   * - route
     - slow
     - routes for the hold cells, late limit repair, antennas, the endpoint
       table after repair, detailed routing

The clock tree stage still times both corners in one session, on the
placement estimate, which the corner count does not change.

``make fit-rc`` now prices the routes in a session of one corner. On C5's
netlists it gave the shares below. The fit weighs the long nets most and
reads the short data nets of the worst paths 6 to 10% light, so its shares
are scaled by 1.05. Timed at one corner on C5's routed netlists, the fit as
it stands put the mean gap of the worst endpoints at +0.127 ns on the lane
and 0.000 ns at the top, and scaled by 1.05 at +0.054 and -0.060 ns, equal
and opposite. The rules' values put them at -0.156 and -0.311 ns.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rules (fF/um, ss)
     - Fit on C5
     - Share used
     - Fit on C7
   * - met1
     - 0.1894
     - 0.852
     - 0.895
     - 0.883
   * - met2
     - 0.1743
     - 0.921
     - 0.967
     - 0.890
   * - met3
     - 0.2071
     - 0.754
     - 0.792
     - 0.776
   * - met4
     - 0.1813
     - 0.768
     - 0.806
     - 0.795

The placement estimate's wire shares (1.20 signal, 1.07 clock) are
unchanged. The fit on C7 gives 1.08 and 1.08 for them.

On the same C5 netlists, one corner with the new shares gave a worst gap of
0.209 ns on the lane and 0.253 ns at the top, against 0.332 and 0.489 ns for
two corners with the old ones. Both estimates see the same extraction within
0.056 ns (the port budgets' reference register moves with the corner count).

Hold repair at global route
---------------------------

The hold session reads each corner's estimate from its own session, so
that ``repair_timing -hold`` keeps the setup margin against the estimate
that the check reads. On C6 the top's
functional pass took setup from 0.719 to 0.413 ns, within its 0.40 ns
margin, but the shift-mode pass then padded 545 endpoints that met hold and
took functional setup to -0.286 ns, because shift mode times those paths at
40 ns. C6's top failed setup after extraction (-0.181 ns). From C7 on the
other modes' passes mend only the ends that miss, and the C7 top went from
0.741 to 0.453 ns in the hold session, ending at +0.499 ns after extraction.

Long nets and clock branches
----------------------------

The global router's layer assignment for data nets matches the detailed
router's. Over the nets of the worst paths of C7, both put the long nets
mostly on met3 and met4, and the estimated length exceeds the routed length
by about the same factor on every layer:

.. list-table::
   :header-rows: 1

   * - Level
     - Data nets, routed length
     - Nets
     - Estimated over routed length
     - met1 / met2 / met3 / met4, estimate
     - met1 / met2 / met3 / met4, routed
   * - top
     - under 50 um
     - 472
     - 1.42
     - 0.51 / 0.42 / 0.07 / 0.01
     - 0.51 / 0.45 / 0.04 / 0.00
   * - top
     - 200 to 600 um
     - 26
     - 1.27
     - 0.14 / 0.15 / 0.39 / 0.31
     - 0.06 / 0.10 / 0.47 / 0.37
   * - lane
     - under 50 um
     - 1,854
     - 1.32
     - 0.46 / 0.36 / 0.11 / 0.06
     - 0.53 / 0.44 / 0.03 / 0.00
   * - lane
     - 200 to 600 um
     - 42
     - 1.23
     - 0.19 / 0.21 / 0.24 / 0.36
     - 0.13 / 0.18 / 0.29 / 0.40

The capacitance shares take the longer estimated length in, but resistance
keeps the rules' value, so the estimate gives a long net 23 to 27% more
resistance than its routed length has.
Capacitance is right for the lane's long nets (estimate over extraction
1.00 from 200 to 600 um) and reads heavy for the top's (1.08 for 26 nets,
1.23 for the three over 600 um), while short nets read 5 to 7% light at
both levels. The top's long wires run over and between the SRAMs with fewer
neighbours than the lane's, we take it. The observer input paths, 154 of the top's 205
endpoints in C7, are read 0.141 ns pessimistic on average and 0.244 ns
at worst (``u_obs_in.sample[150]``). Along that path the data nets behind
the load enable's inverters make 0.183 ns of it, and the clock 0.103 ns
(the port budget's reference register 0.072 ns late, the capture register
0.031 ns early).

The clock trees are priced on the layers that the global router gives
them, and their error at the clock pins, estimated less extracted arrival,
was:

.. list-table::
   :header-rows: 1

   * - Build
     - Level
     - Clock pins
     - Mean (ns)
     - Standard deviation
     - Range
     - Skew error, worst 250 endpoints
   * - C7
     - lane
     - 3,364
     - -0.086
     - 0.015
     - -0.124 to -0.050
     - -0.030 to +0.031
   * - C7
     - top
     - 4,197
     - +0.052
     - 0.055
     - -0.222 to +0.200
     - -0.161 to +0.156
   * - C8
     - top
     - 4,197
     - +0.174
     - 0.158
     - -0.194 to +0.840
     - -0.652 to +0.249

In C8 one branch reads 0.666 ns late at ``u_interp.local_beta[1]``, and
the top's gap reaches 0.712 ns on the paths it launches. The global
routes of that branch run part of each trunk net on met1 and met2
(``clknet_7_3_0_clk``: 99 and 351 um of 1,203 um, ``clknet_4_5_0_clk``: 170
and 150 um of 1,887 um), where the detailed routes stay on met3 and met4
(15 of 806 um and 14 of 1,762 um), and met1 and met2 carry seven times
met3's resistance. The clock layers (met3 to met4) bind the detailed router
but not the global router's layer assignment, and C8's first global route
overflowed by 7,626 tracks against 5,038 in C7.

Channels
--------

C0 sized each channel of the SRAM array from its named buses alone. Its
global route overflowed by 23,870 tracks, almost all of it in the two read
channels and the write channel over the second and third columns (picture
below), and some nets from the upper read channel went round the whole
array through the spare height above it (``net14804``: 2,587 um routed for
pins 290 um apart). The router carried far more than the named buses
through each channel, counted as unique nets across the channel at its
busiest point over the columns:

.. list-table::
   :header-rows: 1

   * - Channel
     - Named buses
     - Router's count
     - Height in C0 (um)
     - Height from C2 (um)
   * - south
     - 152
     - 138
     - 90.88
     - 63.28
   * - lower read
     - 198
     - 350
     - 114.76
     - 149.26
   * - write
     - 153
     - 352
     - 94.06
     - 149.26
   * - upper read
     - 198
     - 396
     - 114.76
     - 169.96
   * - north
     - 152
     - 210
     - 89.76
     - 87.04

The extra wires are the clock branches, the local wiring of the capture and
readback registers, and the logic that placement spreads from the strip into
the channels (``u_interp``, ``u_obs_in`` and ``u_ctl`` drove 98 of the 349
nets across the upper read channel at x = 1,900 um). Each channel now
carries the larger count at the router's own capacity, 17 horizontal
tracks per 6.9 um gcell after its layer adjustments, and the spare above the
array fell from 187.86 to 73.28 um. The overflow fell to 4,427 tracks in C2, most of it
where the gap between the second and third columns opens into a channel.

.. image:: congestion_before.png

C0, overflow of the global route (yellow to red for 1 to over 10 tracks a
gcell) over the SRAMs and lanes.

.. image:: congestion_after.png

C5, same scale.

Margins
-------

Each stage's repair keeps the slack that the stages still ahead of it lose,
so a stage's margin is its own loss budget plus the margin of the next
stage. Each budget is the largest loss on the 200 worst endpoints over
several builds, rounded up to 50 ps. The margins in use come from C2, C3
and C4:

.. list-table::
   :header-rows: 1

   * - Level
     - Loss
     - C2
     - C3
     - C4
     - Budget
     - Margin
   * - lane
     - placement to clock tree
     - -0.114
     - -0.263
     - 0.364
     - 0.40
     - placement 1.40
   * - lane
     - clock tree to global route
     - 0.564
     - 0.566
     - 0.490
     - 0.60
     - clock tree 1.00
   * - lane
     - global route to extraction
     - 0.355
     - 0.259
     - 0.275
     - 0.40
     - global route 0.40
   * - top
     - placement to clock tree
     - 1.125
     - 1.057
     - 1.316
     - 1.35
     - placement 2.60
   * - top
     - clock tree to global route
     - 0.615
     - 0.249
     - 0.465
     - 0.65
     - clock tree 1.25
   * - top
     - global route to extraction
     - 0.447
     - 0.333
     - 0.555
     - 0.60
     - global route 0.60

The clock tree to global route loss is the difference between the
placement estimate after the tree's repair and the global-route estimate on
the same netlist. Placement has no setup repair, so its margin only bounds
the loss to the tree, which at the top comes from the tree's insertion delay
and is for the tree to reduce.

The new estimate changed the losses:

.. list-table::
   :header-rows: 1

   * - Level
     - Loss
     - C6
     - C7
     - Rule gives
   * - lane
     - placement to clock tree
     - -0.024
     - -0.024
     - 0.00
   * - lane
     - clock tree to global route
     - 0.353
     - 0.353
     - 0.40
   * - lane
     - global route to extraction
     - 0.113
     - 0.113
     - 0.15
   * - top
     - placement to clock tree
     - 1.155
     - 1.155
     - 1.20
   * - top
     - clock tree to global route
     - 0.293
     - 0.597
     - 0.60
   * - top
     - global route to extraction
     - 0.285
     - 0.180
     - 0.30

C8 took these budgets (margins of 0.55, 0.55 and 0.15 ns on the lane, 2.10,
0.90 and 0.30 ns at the top) and is worse on every count. The lane's tree
repair, now aiming at 0.55 ns, added 25,643 um2 where the one aiming at
1.00 ns had added 14,583 um2, so the flat utilization rose to 62.06%. The
top's new tree had the misrouted branch described above (gap 0.712 ns, 90
endpoints over, 72 over the clock tree to global route budget), and its hold
came out at -0.008 ns at the fast corner. The margins of C5 therefore stay,
and every loss of C7 lies within them.

Result of C7
------------

Figures from ``make check-correlation``, ``make check-utilization`` and
``make fit-rc`` on C7 (and C9, which gave the same tables). The gap is the
absolute difference between the global-route slack after its repair and the
extracted slack.

::

    mp3c_lane: 252 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.038   0.082   0.109   0.153   0.290     0  u_flux.unit_q[1][13]$_DFF_P_/D
    karun_mp3c: 205 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.126   0.180   0.238   0.244   0.290     0  u_obs_in.sample[150]$_DFFE_PP_/D
    all cells and SRAMs 61.97% against the 62% limit

.. list-table::
   :header-rows: 1

   * - Level
     - Measure (ns)
     - p50
     - p90
     - p99
     - Worst
     - Bound
     - Over
   * - lane
     - gap
     - 0.038
     - 0.082
     - 0.109
     - 0.153
     - 0.290
     - 0
   * - lane
     - lost, placement to clock tree
     - -0.841
     - -0.693
     - -0.481
     - -0.024
     - 0.400
     - 0
   * - lane
     - lost, clock tree to global route
     - -0.043
     - 0.056
     - 0.114
     - 0.353
     - 0.600
     - 0
   * - top
     - gap
     - 0.126
     - 0.180
     - 0.238
     - 0.244
     - 0.290
     - 0
   * - top
     - lost, placement to clock tree
     - 0.391
     - 0.734
     - 1.115
     - 1.155
     - 1.350
     - 0
   * - top
     - lost, clock tree to global route
     - 0.019
     - 0.197
     - 0.509
     - 0.597
     - 0.650
     - 0

The lane's estimate is centred (mean of the signed gap +0.014 ns, global
route optimistic), and the top's reads 0.123 ns pessimistic on average,
from the observer paths above. Setup after extraction is +0.769 ns on the
lane and +0.499 ns at the top (C5: +0.667 and +0.485), and hold at the fast
corner +0.151 and +0.111 ns (C5: +0.104 and +0.088).

Each layer's share of the estimated capacitance of the nets on those
paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - met1
     - met2
     - met3
     - met4
   * - lane
     - data, 2,028
     - 0.33
     - 0.27
     - 0.22
     - 0.17
   * - lane
     - clock, 395
     - 0.25
     - 0.24
     - 0.32
     - 0.19
   * - top
     - data, 525
     - 0.25
     - 0.21
     - 0.34
     - 0.20
   * - top
     - clock, 975
     - 0.20
     - 0.16
     - 0.40
     - 0.24

Open
----

- The top's margin to the bound is 46 ps, and most of its gap comes from
  the observer paths, whose long nets read 8 to 23% heavy, and from the
  clock. A per-layer share cannot price the neighbours of a net, so
  lowering met3 and met4 for the top would make the lane's long nets light.
- The global router puts parts of clock trunks on met1 and met2, which the
  detailed router keeps on met3 and met4. One such branch decided C8. The
  global routes of clock nets should be held to the clock layers, which has
  not been tried.
- Resistance keeps the rules' value on the longer estimated length (23 to
  27% over the routed length on long nets). It has not been scaled.
- The margins were not re-derived from the builds with the new estimate,
  because the budgets that the rule gives (C8) cost the lane's utilization
  limit and the top's hold. They stand at C5's values, above every loss
  of C7.
- The clock tree stage still times both corners in one session. Its
  placement estimate is not affected, but its hold repair's setup view has
  not been compared with a session of one corner.
- The global-route stage's own repairs take up to 0.973 ns from some of
  the top's worst endpoints (hold repair down to its 0.40 ns setup margin).
  The requirement counts no loss within a stage, but the margin pays for
  it.
- Flat utilization is 61.97% against 62%, with 0.03 points to spare.

Result of I3
------------

Build I3 (commit 1f1f826, :doc:`closure`) gives the strobe's shadow selects
branches of their own and balances the clock tree's units on the global
routes before the tables are written, with the routed correction aimed at
the 0.75 quantile of the units (trials O1 to O6). The lane's layout is
I2's. Figures from ``make check-correlation`` and ``make fit-rc`` on I3:

::

    mp3c_lane: 250 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.044   0.097   0.182   0.191   0.290     0  u_edge_sel.g_phase[0].passed_count_q[2]$_DFF_P_/D
    karun_mp3c: 247 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.065   0.095   0.133   0.143   0.290     0  u_interp.phase_change[15]$_DFF_P_/D
      lost from placement to clock tree       -0.212   0.474   0.863   0.878   1.350     0  u_obs_in.sample[176]$_DFFE_PP_/D
      lost from clock tree to global route     0.145   0.236   0.311   0.314   0.650     0  u_interp.angle_change[13][15]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Level
     - Measure (ns)
     - p50
     - p90
     - p99
     - Worst
     - Bound
     - Over
   * - lane
     - gap
     - 0.044
     - 0.097
     - 0.182
     - 0.191
     - 0.290
     - 0
   * - lane
     - lost, placement to clock tree
     - -0.963
     - -0.736
     - -0.567
     - -0.499
     - 0.400
     - 0
   * - lane
     - lost, clock tree to global route
     - 0.013
     - 0.060
     - 0.093
     - 0.101
     - 0.600
     - 0
   * - top
     - gap
     - 0.065
     - 0.095
     - 0.133
     - 0.143
     - 0.290
     - 0
   * - top
     - lost, placement to clock tree
     - -0.212
     - 0.474
     - 0.863
     - 0.878
     - 1.350
     - 0
   * - top
     - lost, clock tree to global route
     - 0.145
     - 0.236
     - 0.311
     - 0.314
     - 0.650
     - 0

Both of the requirements' flow checks hold at both levels. In I2 the top
missed at 0.492 ns (86 endpoints over) and lost up to 2.009 ns from
placement to the tree. The top's worst endpoints are now ``u_interp``
registers, and its loss from the tree to global route includes the
balance's delay cells, which that stage now places.

Each layer's share of the fitted capacitance of the nets on those paths,
with the medians of the rules' and a new fit's capacitance over extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Rules / extracted
     - Fit / extracted
     - met1
     - met2
     - met3
     - met4
   * - lane
     - data, 2,781
     - 1.03
     - 0.91
     - 0.36
     - 0.28
     - 0.24
     - 0.12
   * - lane
     - clock, 294
     - 1.14
     - 0.97
     - 0.27
     - 0.23
     - 0.30
     - 0.20
   * - top
     - data, 852
     - 1.05
     - 0.94
     - 0.31
     - 0.36
     - 0.14
     - 0.20
   * - top
     - clock, 1,252
     - 1.19
     - 1.01
     - 0.17
     - 0.14
     - 0.42
     - 0.28

The table was not refitted. ``make fit-rc`` on I3 puts met1 to met4 at
0.930, 0.854, 0.751 and 0.769 of the rules' values, against the table's
0.895, 0.967, 0.792 and 0.806 (before its scale of 1.05), and like the fit
on C7 it reads the data nets of the worst paths 6 to 9% light at the
median, which is what the scale makes up for.

The global-route stage's own repairs still take up to 1.3 ns from some of
the top's worst endpoints (``angle_change[11][16]``: 1.679 ns on the first
global routes, 0.399 ns after the repairs, 0.438 ns extracted). Most of
that is hold repair down to its 0.40 ns setup margin. The requirement
counts no loss within a stage, and the margins pay for it.

Result of I4 and I5
-------------------

Builds I4 (commit 2ea613d) and I5 (commit 0a5a61a) also balance the clock
tree's leaves on the global and the extracted routes (:doc:`clock-tree`).
The route stage then moves the clocks of more registers after the
global-route table, and the top's worst gap grew from 0.143 to 0.221 ns,
none over the bound. ``make check-correlation`` gave nearly the same
figures on both builds, whose global-route stages are alike:

::

    mp3c_lane: 250 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.044   0.097   0.182   0.191   0.290     0  u_edge_sel.g_phase[0].passed_count_q[2]$_DFF_P_/D
    karun_mp3c: 237 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.078   0.165   0.218   0.221   0.290     0  u_interp.angle_change[8][12]$_DFF_P_/D
      lost from placement to clock tree       -1.059   0.104   0.863   0.878   1.350     0  u_obs_in.sample[176]$_DFFE_PP_/D
      lost from clock tree to global route     0.086   0.290   0.369   0.387   0.650     0  u_interp.angle_change[5][16]$_DFF_P_/D

These are I5's. On I4 the top's gap read 0.084 and 0.169 ns at p50 and
p90 (0.078 and 0.165 on I5), and the placement-to-tree p50 -1.083 ns
(-1.059); the other figures are equal.
Six trials between the two builds (T4 to T9) missed the bound by one to
16 endpoints with other global-route results or other routed aims, so the
gap stands about 0.07 ns from the bound on I5 and is sensitive to the
global-route result.

The clock picture of the table (build I15)
------------------------------------------

Through build I14 the top missed the bound again (0.441 ns, 37 over), and
36 of the 37 were observer inputs (``u_obs_in.sample[*]``). Their input
budget counts from the register at the mean clock arrival, so their slack
follows the difference between their own clock and that mean. Three things
moved that difference after the route stage had taken its table on the
global routes:

- The route stage makes its global routes anew on the repaired netlist,
  and they read the clock differently from the global-route stage's, where
  the balance was done: the leaves 0.044 ns earlier on average (sd
  0.048 ns), the observer registers' leaves at the far west end of the
  trunk 0.18 ns earlier (trial T14, I14's netlist). The table was thus
  timed with the observer leaves 0.19 ns below the median leaf.
- Extraction reads every leaf earlier than the estimate, by 0.135 ns on
  average (sd 0.039 ns), and the branch of the observer registers by
  0.28 ns at its unit, because the trunk's long met3 nets read 5% to 15%
  heavier on the estimate than once extracted (``clock_plan_2719955``:
  0.208 pF against 0.181 pF over about 1,040 um).
- The balance on the extracted routes then aimed every leaf at one
  quantile again. In I14 it put a routed delay cell on the observers' unit
  and on their leaves, and their capture clock came out 0.13 ns later than
  in the table while the mean register came out 0.18 ns earlier.

Since commit 168be1b, with ``route_balance_to_grt`` on in the top's settings, the route stage balances the units and leaves once
more on its own global routes before it takes the table (delay cells
``clock_grt_table_*``), writes the latency of every unit and leaf that the
table saw (``reports/6_grt_clock_picture.tsv``), and on the extracted routes
brings each one back to that picture, shifted by the median that extraction
reads for all (``route_balance_to_grt`` in the top's settings). Uniform
shifts cancel in every register-to-register path and in every port budget,
which follows the mean arrival. The balance before the table delays 28
units and puts 309 delay cells on leaves (the units read 5.732 to 5.969 ns
and the leaves 5.778 to 6.119 ns on the route stage's global routes, which
the global-route stage had balanced to 5.829 to 6.036 ns on its own), all
of it ahead of the table. On I15 the route stage reads the units
0.130 ns and the leaves 0.101 ns earlier than the picture, delays 3 units
(15 in I14) and changes 178 leaves in its first round (294).

Trials on I14's netlist, all at 8 threads (T16 and T19 at 7):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top gap, worst / over
     - Setup, hold (ns)
     - Flat spread at ss
   * - I14
     - as it was
     - 0.441 / 37
     - +0.653, +0.062
     - 0.272 ns
   * - T14
     - back to the table's picture, no balance before the table
     - 0.508 / 1
     - +0.724, +0.066
     - not measured; leaves 5.540 to 5.959 ns
   * - T15
     - T14, nets over 400 um held to met3-met4 (3,427 nets)
     - stopped: +0.133 ns on the first extracted routes
     - -
     - -
   * - T16
     - T14, nets over 550 um held to met3-met4
     - 3.741 / 2
     - +0.825, +0.065
     - not measured; 2 antenna misses
   * - T17
     - T14 with the balance before the table (168be1b)
     - 0.560 / 1
     - +0.723, +0.053
     - 0.265 ns
   * - T18
     - T17, met1 global-route adjustment 0.60
     - 0.482 / 1
     - +0.409, +0.093
     - not measured; placement to tree lost 1.401 ns against 1.35
   * - T19
     - T17, met1 global-route adjustment 0.55
     - 0.402 / 44
     - +0.331, +0.085
     - not measured

Build I15 (commit 168be1b, from an empty build folder at 8 threads) gave
T17's top byte for byte and I14's lane byte for byte. ``make checks`` on
I15:

::

    mp3c_lane: 258 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.067   0.130   0.176   0.195   0.290     0  u_solver.position_q[142]$_DFFE_PP_/D
    karun_mp3c: 222 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.083   0.173   0.246   0.560   0.290     1  u_interp.normalized[2]$_DFF_P_/D
      lost from placement to clock tree       -0.243   0.704   1.021   1.184   1.350     0  u_obs_in.sample[157]$_DFFE_PP_/D
      lost from clock tree to global route    -0.016   0.151   0.255   0.281   0.650     0  u_interp.beta_low[1][9]$_DFF_P_/D
    clk+ctl_clk     spread 0.265 ns, bound 0.300 ns  ok     (slow)
    clk+ctl_clk     spread 0.153 ns, bound 0.300 ns  ok     (fast)
    all cells and SRAMs 60.20% against the 62% limit

The one endpoint left over, ``u_interp.normalized[2]`` (0.969 ns in the
table, 1.529 ns extracted), is a data path, launched by
``u_obs_in.sample[172]`` at the west edge and carried across the array by a
chain of repeaters. The global router lays long horizontal spans of two of
its nets on met1 (``net3393``: 469 um of its 532 um span; ``net17344``:
276 um), where the detailed router uses met3: their estimated resistance is
587 and 557 ohms against 196 and 181 extracted, and the chain's other nets
read 9% to 27% heavy. Holding shorter nets to met3 and met4 (T15, T16) or
taking met1's capacity away from the global router (T18, T19) moved other
endpoints further and was not kept.

Sign-off of I15: the lane passes with the release bars (run L15, its
layout I13's), and the top's record run S-T18 gives setup +0.903 ns, hold
+0.023 ns and 178.01 mW. The top's release run S-T19 passes 30 checks and
fails drc on one item: a met3 hole under the 0.2 um2 of rule m3.7 at
(2605.91, 2031.99), beside lane 3's west edge. Read from I15's final DEF,
the hole lies inside a ring that one net, ``net32804``, closes round itself
on met3 (verticals at x = 2605.600 and 2606.215 um from y = 2031.685 um,
joined along that y and near y = 2032.30 um), a detour of the detailed
router into lane 3's pin. The route stage's return to
its table's clock picture is therefore off in the top's settings since
commit 6c5d1e1, and the settings build I14 again, whose top signed off in
run S-T17; ``runs/signoff.csv`` keeps I14's record. The correlation row in
``signoff/pending`` holds I14's figures, with I15's beside them. Turning
the setting on again needs the hole cleared (rerouting ``net32804`` by ECO
on the routed top, or a layout that has none) and a new release run.

.. image:: congestion_i15.png

I15, overflow of the route stage's last global route over the SRAMs and
lanes (``make congestion-map``: 3 gcells over their adjusted capacity by 3
tracks, beside the lanes' west pins; 7 by 7 on I14, ``congestion_i14.png``
in :doc:`utilization`). The detailed route ends with no violation.

CI (``.ci/run``) on a clean clone of commit 6c5d1e1 with an empty home
folder passed in 25 minutes and rebuilt both final DEFs byte for byte as
I14's, so the settings with ``route_balance_to_grt`` off build the
signed-off layout. Later commits change documents only.

The met3 hole, and build I17
----------------------------

The kit's technology LEF gives met1 and met2 a minimum hole area
(``MINENCLOSEDAREA 0.14``) but none to met3 and met4, whose rules m3.7 and
m4.7 in the kit's sign-off deck ask for 0.2 um2, so the detailed router
could close ``net32804`` into a ring round itself without seeing a
violation. The run-time technology LEF that ``flow/setup.tcl`` writes now
adds the rule to met3 and met4 (commit a1c9619), and the route stage's
return to its table's clock picture is on again (commit 97cc438).

Build I16 (commit 97cc438, from an empty build folder at 8 threads) gave
the lane's final DEF of I14 byte for byte and the top's global-route table
of I15 value for value. Sign-off: the lane passes with the release bars
(run L16). The top's release run S-T21 passes drc, so the hole is gone, and
lvs, and fails electrical on one net: ``net37712`` (``load_slew50275/X`` to
``rebuffer3422/A``, about 620 um) at 0.754 ns of slew at ss against 0.75.
Sign-off's extraction reads 0.1715 pF of wire on it where the flow's reads
0.1578 pF (8.7% more), and the flow's 0.700 ns is within the 5% that its
repair on the extracted routes keeps in hand. The final stage now sizes
cells up from a list in ``flow/eco`` by ECO on the routed database, with
only those cells free to move and only their nets routed again (commit
8453489); the top's list holds ``load_slew50275``, buf_4 to buf_6. Build
I17 (that commit, at 8 threads in I16's folder) moved that one cell
(11.26 um2), routed with no router violation, and gave flow setup
+0.726 ns and hold +0.038 ns. Its record run S-T22 gives setup +0.901 ns,
hold +0.027 ns and 178.04 mW.

``make checks`` on I17 passes every check but correlation:

::

    karun_mp3c: 235 endpoints, the 200 worst after the repair at global route and after extraction
      global route against extraction          0.131   0.244   0.314   0.562   0.290    14  u_interp.normalized[2]$_DFF_P_/D
      lost from placement to clock tree       -0.318   0.696   1.021   1.184   1.350     0  u_obs_in.sample[157]$_DFFE_PP_/D
      lost from clock tree to global route    -0.006   0.157   0.263   0.281   0.650     0  u_interp.beta_low[1][9]$_DFF_P_/D
    clk+ctl_clk     spread 0.281 ns, bound 0.300 ns  ok     (slow)
    clk+ctl_clk     spread 0.152 ns, bound 0.300 ns  ok     (fast)
    all cells and SRAMs 60.20% against the 62% limit

The lane is unchanged (0.195 ns, none over). Of the top's 14 endpoints
over the bound, 13 are observer registers (``shadow_residual_limit``,
``shadow_flux_scale``) over by 0.001 to 0.024 ns, and one is
``u_interp.normalized[2]`` (0.969 ns in the table, 1.531 ns extracted), as
on I15. The global-route table is I15's value for value; extracted, every
observer endpoint reads 0.061 to 0.078 ns more slack than on I15 and every
other endpoint within 0.010 ns. The observer inputs' budget counts from
the register at the mean clock arrival (``u_interp.row_angles[179]`` on
I16), so their slack follows that register's clock against the observer
leaves. The balance on the extracted routes reaches its aims within
-0.074 to +0.082 ns on I16 (46 of 419 leaves more than 0.05 ns off) and
within -0.082 to +0.084 ns on I15 (47 of 425), and that residue moves the
reference against the observer leaves from layout to layout. Traced on
I16's final netlist (``shadow_residual_limit[21]``, global routes made
anew against the flow's extraction), the estimate reads the load-enable
chain from ``obs_valid`` (inv_16 stages) 10% heavy and the data path
0.145 ns slow, and the reference register's clock 0.081 ns late against
0.034 ns for the capture register's.

For ``normalized[2]``, the global router lays two nets of the chain wholly
on met1, ``net17344`` (span 282 um, 297 um of met1 guides) and ``net3394``
(267 um, 310 um), and the detailed router lays them on met3 (266 and
264 um extracted on I16). It does not do so as a rule: of the 2,963 top
nets with over 200 um of met1 guides on I15, 855 ended with under 30% of
that length on met1 after detailed routing, and 1,177 with 70% or more.
Trial T20 held the 5,749 nets whose pins span more than 250 um to met3 and
met4 in the route stage only, on I16's database. Its global route cleared
an overflow of 5,106, but the first detailed route left 432 antenna
violations, and it was stopped in its antenna rounds.

.. image:: congestion_i17.png

I17, overflow of the route stage's last global route (``make
congestion-map``: 4 gcells over their adjusted capacity by 4 tracks). The
detailed route ends with no violation.

Sign-off's extraction against the flow's, on I17's top at ss (total
capacitance of each net, sign-off's over the flow's, 49,403 nets matched):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - p50
     - p90
     - p99
     - Largest
   * - 0.01 pF and more
     - 14,910
     - 0.974
     - 1.054
     - 1.142
     - 1.336
   * - 0.05 pF and more
     - 7,103
     - 0.989
     - 1.057
     - 1.132
     - 1.275
   * - 0.1 pF and more
     - 2,734
     - 0.974
     - 1.039
     - 1.112
     - 1.220

The 5% slew margin of the repair on the extracted routes covers about nine
nets in ten; one in a hundred reads 11 to 14% heavier at sign-off, as
``net37712`` did (8.7%). The margin is unchanged, and a net that lands over
the limit at sign-off is sized up by the ECO list.

CI (``.ci/run``) on a clean clone of commit 430ad5d with an empty home
folder passed in 28 minutes and rebuilt I17's final DEFs byte for byte
(lane ``b1bdf109``, top ``22b2395c``).

Build I18
---------

The RTL mends of commit 23092b1 give both levels a new netlist, so I18 is
a new layout in every stage (I17, rebuilt as I17r on a replaced machine,
repeated its final DEFs byte for byte). On I18 the observer registers that
stood just over the bound on I17 are inside it, and four endpoints of
``u_interp.lane_angle`` are over (``make check-correlation``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global route, repaired (ns)
     - Extracted (ns)
     - Gap (ns)
   * - ``u_interp.lane_angle[2]``
     - 0.275
     - 0.879
     - 0.605
   * - ``u_interp.lane_angle[14]``
     - 0.608
     - 1.036
     - 0.428
   * - ``u_interp.lane_angle[62]``
     - 1.049
     - 1.436
     - 0.387
   * - ``u_interp.lane_angle[46]``
     - 1.006
     - 1.382
     - 0.377

``lane_angle`` takes the observer's angle across the die: 6.8 ns from
``u_obs_in.sample[146]`` to ``lane_angle[2]`` through 20 buffers and
inverters. Timed again on fresh global routes of the route stage's
netlist (the one that goes to the detailed router, as the table is), the
path has +0.234 ns against +0.880 ns extracted. The repeaters read
0.52 ns slower in all, most of it between ``load_slew34484`` and
``load_slew34485`` (up to 0.11 ns a stage; on the three longest segments
slews of 0.51 to 0.59 ns against 0.43 to 0.52 ns extracted), and the
launch clock arrives 0.21 ns later on the global routes, the capture
clock 0.08 ns later. The buffers that split the chain came in the route
stage's limit repair on the global routes, before the table, so the table
holds them; its estimate of the long wires is what reads slow.
The p50 of the gap is 0.050 ns and the p99 0.387 ns; the lane's worst is
0.156 ns with none over.

Build I20
---------

The RTL mends of commit 5679c53 give both levels a new netlist again, and
I20 is a new layout in every stage, built from an empty build folder. On
I20 no endpoint is over the bound at either level (``make
check-correlation``, the checks of the release run):

::

    karun_mp3c: 212 endpoints, the 200 worst after the repair at global route and after extraction
      measure (ns)                               p50     p90     p99   worst   bound  over  worst endpoint
      global route against extraction          0.060   0.149   0.190   0.200   0.290     0  u_obs_in.shadow_flux_scale[0]$_DFFE_PP_/D
      lost from placement to clock tree       -0.173   0.455   0.552   0.559   1.350     0  u_obs_in.sample[119]$_DFFE_PP_/D
      lost from clock tree to global route    -0.096   0.081   0.418   0.438   0.650     0  u_interp.scaled_alpha[0][20]$_DFF_P_/D

The lane's worst is 0.185 ns with none over. The flow did not change, so
the repeater chains that read slow on I18 are still estimated the same
way; on I20 none of them is among the 200 worst endpoints of the top, and
the correlation row leaves ``signoff/pending``. A later layout can bring
such a chain back among them.
