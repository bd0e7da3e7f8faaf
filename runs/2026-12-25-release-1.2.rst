Release 1.2 sign-off
====================

Release 1.2 is commit 25dc9e8. Since release 1.1 (commit 9b8bda1) its flow clones each core clock
gate at the leaves before the tree, with OCC_core's gates at SLVT (commit f32bf58, run record
*Core clock, fourth structure*), clocks the divider's synchronizer and the configuration reset
on a small tree of their own below one buffer beside the divider on the ``clk_core`` port
(review finding K1, same commit and commit 25dc9e8), and proves the routed netlist through the
netlist before the tree (commit 23806d5). The RTL, the
testbench, the constraints and the limits are those of release 1.1.

Candidate, commit 1b8b163
-------------------------

``make signoff`` ran on a clean clone of commit 1b8b163 inside the project's folder, on 8
threads (so sign-off's lock check ran and passed). The flow took 722 s and built the same placement as release 1.1 (131,509 synthesized
and 156,138 placed cells, WNS +36.7 ps), a routed layout with global-route overflow 10 tracks and
no router violation, and routed repairs that met every mode at both corners (worst setup +6.1 ps
in func and capture at SS, worst hold +10.7 ps in shift at FF). Its routed DEF is byte for byte
that of the last trial build of the same flow in the working tree. The views took 285 s and read
back with every mode constrained and a largest model difference of 1.9 ps (the ``rx2_`` inputs'
setup); the bump map was unchanged.

The sign-off run took 5,286 s and ended in SIGNOFF FAIL, with 27 checks passed and one failed:

.. code-block:: text

   FAIL  clocks       27 of 30 items passed, 5016 s
           fail slew/func/TT: 130.81 ps (at most 60), u_clocks.u_cfg_reset.stretched$_DFFE_PP_/CLK; 4 of 39486 pins over
   SIGNOFF FAIL fhr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=325.42 period_ns=0.7407 setup_slack_ns=0.008303 hold_slack_ns=0.010208 ...

Slack (54 of 54, setup +8.3 ps, hold +10.2 ps), electrical, IR (2.40% on VDD), DRC, LVS,
routing, equivalence, RTL, crossings, mutants and coverage passed, and so did the project's
checks but the clock measurement, which stays open in shift. The four pins are the reset
stretcher and the three stages of the configuration reset's synchronizer. The commit put them
on one buffer beside the divider, but the stretcher stands 190 um from it and the synchronizer
37 um, so the bare net's edge was slow; the flow's own repairs leave clock nets alone, and the
flow's checks do not read clock slew at TT. Commit 25dc9e8 builds a tree below that buffer
without waiting for another tree. A trial build of it in the working tree read at most 28.7 ps
of slew at those registers in the builder's summary.

Release run, commit 25dc9e8
---------------------------

``make signoff`` ran on a clean clone of commit 25dc9e8 inside the project's folder, on 8 threads,
in 119 minutes. The flow took 937 s and built the same placement again, a routed layout with
global-route overflow 13 tracks and no router violation, 165,750 routed cells, and routed repairs
that met every mode at both corners (worst setup +11.5 ps in func and capture at SS, worst hold
+11.1 ps in shift at FF). Its routed DEF is byte for byte that of the trial build of the same
flow in the working tree. The views took 334 s and read back as before; the bump map was
unchanged. The sign-off run took 5,683 s:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2760 s
   PASS  ir           2 of 2 items passed, 3106 s
   PASS  clocks       30 of 30 items passed, 5193 s
   PASS  constrained  26 of 26 items passed, 5193 s
   SIGNOFF PASS fhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup +14.2 ps, worst hold +10.9 ps; IR 2.40% (16.8 mV) on VDD and 2.28% (16.0 mV) on VSS
at the L1 register files; workload power 325.3 mW at the typical corner (memories 264.5, registers
27.8, clock network 20.0, logic 13.0, leakage 6.0 mW); mutants 28 of 30 and 18 of 20 in control,
with the same four survivors; coverage 99.7% of lines and 99.5% of branches. The lock check ran
and passed. The reset stretcher's input reads +124.2 ps of setup at SS and +55.3 ps of hold at FF
(review finding K1).

The project's checks of the same run: equivalence passed (43 s for the RTL against the netlist
before the tree, 8 s for that netlist against the routed one), the floorplan check and the routed
chain trace passed, utilization 69.7% (band 64% to 70%), SLVT 9.0% of 165,750 cells, the
scan-shift simulation passed on all 32 chains and ``make test`` passed. The clock measurement
stays open in shift, as ``signoff/pending`` lists.

.. list-table:: Clock measurement, routed layout, slow corner
   :header-rows: 1

   * - Mode
     - Core (ps)
     - Core skew (ps)
     - L1 (ps)
     - ``clk_cfg`` (ps)
   * - func
     - 369.0
     - 39.4
     - 148.9
     - 424.8
   * - capture
     - 369.0
     - 39.4
     - 148.9
     - (on ``clk_scan``, no limit)
   * - shift
     - 465.6
     - 39.4
     - 378.7
     - 372.8

The first candidate's ``--record`` row of ``runs/signoff.csv`` was written in its clone, which
was removed before the row was copied; ``runs/signoff.csv`` holds the release run's figures.

CI rehearsal
------------

``.ci/run`` then ran on a clean clone of commit 25dc9e8 with an empty HOME, as CI runs it, and
passed in 2,493 s on 15 cores (15 passed, the clock measurement open as listed):

.. code-block:: text

   signoff                      passed  760 s
   flow                         passed  930 s
   early                        passed  444 s
   eqcheck                      passed  56 s
   clocks                       open    exit 2, listed in signoff/pending as clock_insertion, 51 s
   routed-routing               passed  1082 s
   routed-slack                 passed  1562 s
   15 passed, 1 open, 0 failed

That is 41.5 minutes against the 30-minute aim; the routed slack check alone takes 26 minutes.
The commits after 25dc9e8 change documents and records only, and were not rehearsed.


