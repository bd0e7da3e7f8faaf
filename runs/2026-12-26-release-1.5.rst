Release 1.5 sign-off
====================

Release 1.5 holds the AXI4-Lite handshakes low through the configuration reset from any start
state (run record *AXI4-Lite response at power-up*) and signs off against the locked limits,
which now give the reset ports a capture budget of 0 at the pin.

Release run
-----------

``make signoff`` ran on a clean clone of commit 8ac70cb inside the project's folder, on 8
threads. The flow took 849 s, and its routed DEF is byte for byte that of the trial build of the
same inputs (the third layout of the run record *AXI4-Lite response at power-up*): 131,969
synthesized cells, 157,941 placed at 68.9% with WNS +2.6 ps, 166,417 routed, global-route
overflow 26 tracks, no router violation and no open, and routed repairs that met every mode at
both corners (worst setup +8.4 ps in func and capture at SS, worst hold +10.8 ps in shift at
FF). ``make views`` passed in 342 s: every mode read with no error and no unconstrained
endpoint, 714 ports compared at each corner, largest model difference 2.0 ps.

The sign-off run (``signoff run signoff/fhr.toml -j 8 --record``) took 5,713 s and gave SIGNOFF
PASS:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2562 s
   PASS  ir           2 of 2 items passed, 3046 s
   PASS  drc          3 of 3 items passed, 4127 s
   PASS  mutants      2 of 2 items passed, 4401 s
   PASS  exceptions   3 of 3 items passed, 5231 s
   PASS  constrained  26 of 26 items passed, 5231 s
   PASS  clocks       30 of 30 items passed, 5232 s
   PASS  sdc          32 of 32 items passed, 5233 s
   PASS  routing      6 of 6 items passed, 5692 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Its figures: worst setup +22.1 ps (func and capture at SS, ``u_matcher.s4`` to
``u_matcher.searched_index``), worst hold +8.2 ps (every mode at FF), IR 2.40% on VDD and 2.28%
on VSS (at the L1 register files), workload power 327.7 mW (326.8 mW in release 1.4), mutants 26
of 30 and 18 of 20 on the twelve-run sign-off bench (survivors named in ``doc/design_review.rst``;
mutant 26 is new, in the reset gate's test-mode bypass), coverage 99.7% of lines and 99.2% of
branches, saturation throughput 0.557 PRB a cycle, 140,901 timed endpoints, 54 exceptions. The
sdc check passed with the reset ports' capture budget, and the clock check passed with the gate
register listed under ``[[timing.offset]]`` (``note: 1 listed registers are not held to the
mean arrival``).

Own checks
----------

``make signoff``'s own steps, in the same run (7,140 s in all):

.. code-block:: text

   flow                         passed  849 s
   views                        passed  342 s
   bumps                        passed  2 s
   signoff                      passed  5713 s
   eqcheck                      passed  62 s
   floorplan                    passed  7 s
   chains                       passed  24 s
   utilization                  passed  1 s
   slvt                         passed  2 s
   clocks                       open    exit 2, listed in signoff/pending as clock_insertion, 56 s
   scan-shift                   passed  7 s
   scan-en-func                 passed  16 s
   test                         passed  56 s
   12 passed, 1 open, 0 failed

The equivalence check held ``test_mode`` at 0 and left ``scan_en`` free: the RTL against the
netlist before the tree in 48 s, that netlist against the routed one in 8 s, both equivalent.
The clock step missed core insertion in func and capture (400.0 ps) and in shift (491.4 ps) and
L1 insertion in shift (394.9 ps), which its pending row covers; L1 reads 178.5 ps in func, and
the ``clk_cfg`` domain's latest sink 444.1 ps in func and 402.2 ps in shift. ``make test``
passed all 34 steps, the 19 bench runs among them.

CI
--

``.ci/run`` ran on a clean clone of commit 8ac70cb inside the project's folder with an empty
HOME, as CI runs it, and passed in 1,875 s (31.2 minutes, over the 30-minute aim; it shared the
machine with a partial sign-off run for its first half and with the release run for its last
four minutes). The early run was the longest step at 1,232 s, and its sdc check passed 32 of 32
items with the reset ports' new budget. The clock step stood open on its pending row.

.. code-block:: text

   place                        passed  312 s
   signoff                      passed  977 s
   flow                         passed  1004 s
   clocks                       open    exit 2, listed in signoff/pending as clock_insertion, 61 s
   early                        passed  1232 s
   18 passed, 1 open, 0 failed

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Synthesized cells
     - 132,601
     - 131,969
   * - Placed cells, utilization, WNS
     - 159,721, 68.9%, -14.7 ps
     - 157,941, 68.9%, +2.6 ps
   * - Routed cells, utilization
     - 168,273, 70.0% (69.95%)
     - 166,417, 70.0%
   * - Hold cells (memory, D, port, mixed, SI)
     - 7,016 (4,112, 1,782, 405, 551, 166)
     - 6,191 (4,182, 1,019, 456, 390, 144)
   * - SLVT share
     - 8.8%
     - 10.5%
   * - Global-route overflow
     - 61 tracks
     - 26 tracks
   * - Core insertion, func / shift
     - 377.3 / 457.9 ps
     - 400.0 / 491.4 ps
   * - L1 insertion in shift, ``clk_cfg`` latest sink
     - 365.0 ps, 380.6 ps
     - 394.9 ps, 444.1 ps

The core, L1 and ``clk_cfg`` trees each came out one level deeper than on release 1.4, which the
run record *AXI4-Lite response at power-up* describes. Core insertion in every mode and L1
insertion in shift stand in ``signoff/pending``.

Not run
-------

No TT correlation of the flow's slack with sign-off was made on this layout. The power-up run
``reset_cfg_powerup`` and the six runs added in release 1.4 are not in the sign-off bench, which
takes at most twelve runs, and the power-up run needs a module bound into the testbench, so it
runs on the RTL only.
