Whole sign-off of the top
=========================

The top was judged by the whole sign-off run twice: S-T1 on the layout of
commit e33aa1f and S-T2 on that of commit 3d3896a (recorded in
``runs/signoff.csv``, 24 minutes on eight cores). The lane's own run L3 on
the same commit said SIGNOFF PASS, so the levels check passed in S-T2.

.. list-table::
   :header-rows: 1

   * - Run
     - Passed
     - Failed
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - IR drop
   * - S-T1
     - 24
     - structure, crossings, antenna, electrical, slack, levels, record
     - -0.604
     - +0.087
     - 176.5
     - passed
   * - S-T2
     - 28
     - antenna, electrical
     - +0.086
     - +0.087
     - 177.2
     - 0.354%

Between the two runs the configuration gained written reasons for the
unread byte address bits and the constant bit 0 of the AXI responses, the
shift-mode reset crossing was dropped (shift mode is not searched), the
observer paths were closed (runs/top-closure.rst), and the lane passed.

S-T2's misses:

::

    fail slew/func/ss_100C_1v60: 16 pins over; worst load_slew16487/A 2.788 ns
      (at most 0.75), ANTENNA_46/DIODE 2.788 ns (at most 0.75)
    fail nets: 3 nets break an antenna rule: net3859 on met4 at
      u_tables.u_sram9.u_macro/din0[18] (ratio 1118.00, at most 400.00),
      net4409 on met4 at u_tables.u_sram0.u_macro/addr1[0] (ratio 1534.53),
      net4430 on met4 at u_tables.u_sram0.u_macro/addr1[1] (ratio 1538.27)

The slew misses sit on long nets where antenna diodes went in after the
last limit repair. The antenna nets are met4 wires between SRAM pins of two
rows across a channel, which the router's own check passes. Both are listed
in ``signoff/pending``.

Other figures of S-T2: 196,867 cells over all levels, clock latency 8.69 ns,
clock skew 556 ps, port skew 234 ps, clock slew 101 ps, 73.2% utilization
with the lanes counted at their outline, the SRAMs at 155.3 mW of the 177.2
mW (4 mW each by the limits, an estimate). The flow's own extraction read
-0.023 ns on the observer path where sign-off read +0.086 ns.

Runs S-T21 and S-T23 (builds I16 and I17)
-----------------------------------------

S-T21, ``signoff run signoff/karun_mp3c.toml --release`` on I16 (commit
97cc438), failed on one net only; drc, whose m3.7 hole had failed S-T19 on
I15, passed:

::

    FAIL  electrical   17 of 19 items passed, 192 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer3422/A 0.7541 ns (at most 0.75), load_slew50275/X 0.7519 ns (at most 0.75)
    PASS  lvs          11 of 11 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 2349 s
    SIGNOFF FAIL karun_mp3c (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

S-T23, the same command on I17 (commit 8453489, that net's driver sized up
by the final stage's ECO list):

::

    PASS  electrical   19 of 19 items passed, 310 s
    PASS  slack        36 of 36 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 636 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  lvs          11 of 11 items passed, 1877 s
    PASS  drc          3 of 3 items passed, 3238 s
    SIGNOFF PASS karun_mp3c: 31 passed; not applicable: frozen, rebuilt, faults

Its report says release: true. Figures: setup +0.901 ns, hold +0.027 ns,
178.04 mW, static IR drop 0.357% (vccd1), clock latency 5.71 ns, clock
skew 0.296 ns, port skew of ``clk`` 0.128 ns, mutants 90% of all and of
the control port's. The record of the same layout is run S-T22
(``runs/signoff.csv``).

Run S-T28 (build I20)
---------------------

S-T28 is the top's part of ``make release`` at commit 9fb7eda on I20, after
the RTL mends of commit 5679c53:

::

    PASS  electrical   19 of 19 items passed, 102 s
    PASS  slack        36 of 36 items passed, 105 s
    PASS  power        4 of 4 items passed, 300 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  ir           2 of 2 items passed, 360 s
    PASS  lvs          11 of 11 items passed, 675 s
    PASS  drc          3 of 3 items passed, 1119 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS karun_mp3c: 31 passed; not applicable: frozen, rebuilt, faults

Its report says release: true. Figures: setup +0.746 ns, hold +0.093 ns,
182.18 mW, static IR drop 0.357% (6.43 mV at ``u_tables.u_sram8``),
432,580 um2 of cells, 24,850 synthesized cells, mutants 27 of 30 and 17
of 20. The project's checks of the same run all pass, the global-route
against extracted slack at 0.200 ns (none of 200 endpoints over 0.29 ns).
The record of the same layout is run S-T27 (``runs/signoff.csv``).
