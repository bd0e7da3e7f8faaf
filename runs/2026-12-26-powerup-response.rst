AXI4-Lite response at power-up
==============================

Release 1.4 gave the divider hold nine stages, so that ``rst_cfg`` meets the AXI4-Lite slave on
two or three ``clk_cfg`` edges before the divider stops ``clk_cfg``. That assumes that the
divider's synchronizer ``u_divider_sync`` starts at 0. Its stages have no known state at
power-up, and when they start at 1 the divider stops from the first ``clk_core`` cycle. The
slave's handshake registers clear only on a ``clk_cfg`` edge, so the first ``clk_cfg_out`` edge
after the reset both clears them and presents them to the master: a stale ``cfg_rvalid`` or
``cfg_bvalid`` with no request outstanding (AMBA AXI and ACE Protocol Specification, A3.1.2).

Test
----

The bench run ``reset_cfg_powerup`` forces every stage of ``u_divider_sync`` and the slave's
``rvalid`` register (then its ``bvalid`` register) to 1, asserts all four resets with every
clock running, releases ``rst_cfg_n`` at 33 ns and ``rst_core_n`` at 48 ns, and checks the five
handshake outputs through the reset and at the first 24 ``clk_cfg_out`` edges after the
release. The forces come from a module bound into the testbench (``tb/fhr_tb_powerup.sv``),
which ``make test`` builds and the sign-off bench does not, because the sign-off bench also runs
on netlists and may not reach inside the design. On the RTL of release 1.4:

.. code-block:: text

   40.330 ns: power-up with rvalid at 1, cfg_rready and cfg_bready high: cfg_rvalid is 1 at
     clk_cfg_out rising edge 1 after rst_cfg_n rose, with no request outstanding
   120.250 ns: power-up with bvalid at 1, cfg_rready and cfg_bready low: cfg_bvalid is 1 at
     clk_cfg_out rising edge 1 after rst_cfg_n rose, with no request outstanding

After the mend the run passes, and all 19 bench runs pass; the committed run starts from a
random state with seed 15. On the mend's first form, which clocked the gate register on the core
tree, it also passed with seeds 3 and 27 and at ``LANES`` = 12 (a build with the parameter
overridden, not committed); those three were not repeated on the release RTL.

Mend
----

The five handshake outputs are gated at the top by ``rst_cfg_port``, a copy of the
configuration reset in ``fhr_clocks`` that follows ``rst_cfg`` within a few ``clk_core`` cycles
whether or not ``clk_cfg`` runs. It rests on no register's state before the reset. In test mode
it bypasses to the pin, as every reset does.

The first form gated the outputs with ``rst_cfg`` itself. That register changes on the edges
where ``clk_cfg`` falls, half a ``clk_cfg`` period before the next ``clk_cfg_out`` edge, and
the port's outside delay is 740 ps of the 1,481.5 ps period. Timed on the release 1.4 layout at
SS, the path from it to the port would have had about 130 ps, clock to output included, while
the hold cells that its other loads need (about 150 ps on the shared net) sat ahead of the
port. The copy therefore changes only on the edges where ``clk_cfg`` rises or is held, as the
slave's own registers do, and the functional constraints give its path to the five ports a
multicycle of 2 for setup and 1 for hold on the ``clk_core`` side. The testbench asserts at
the ports that none of the five changes at a falling ``clk_cfg_out`` edge. A copy of the RTL
with the copy's enable inverted fails that assertion in 18 of the 19 runs.

Layout
------

Three layouts of the mended RTL were built with ``make flow`` on 8 threads. Each change came
from the measurements of the one before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gate register on the core tree
     - On the divider's small tree, clk_cfg path buffered
     - clk_scan buffers removed (release)
     - Release 1.4
   * - Core insertion, func / shift (ps)
     - 408.2 / 493.9
     - 426.8 / 496.6
     - 400.0 / 491.4
     - 377.3 / 457.9
   * - Core skew (ps)
     - 69.3
     - 50.3
     - 45.9
     - 42.1
   * - L1 insertion in shift (ps)
     - under 380
     - 397.1
     - 394.9
     - 365.0
   * - ``clk_cfg`` latest sink, func / shift (ps)
     - 475.3 / under 450
     - 436.2 / 548.2
     - 444.1 / 402.2
     - 380.6 / 322.1
   * - Routed utilization
     - 70.0%
     - 70.1%
     - 70.0%
     - 70.0% (69.95%)
   * - SLVT share
     - 13.0%
     - 9.5%
     - 10.5%
     - 8.8%

In the first layout the gate register sat on the core tree, about 330 ps after the divider that
it samples. Hold repair hung a cell on the divider's output, and synthesis had put the
register's enable on the weak inverter (INVxp33) between the divider and the ``clk_cfg`` test
mux. That inverter then drove 2.45 fF at 117.7 ps of slew, against 1.04 fF before, and the
mux's output came 92 ps later: ``clk_cfg`` read 475.3 ps against its 450 ps limit. The register
now runs on the raw ``clk_core`` beside the configuration reset's stretcher, and the flow puts
it on the divider's small tree with the stretcher. After global placement the flow also moves
every load on the nets between the divider and its test mux that is not the next cell of that
path behind a buffer of its own (two on this netlist). The gate register is listed under
``[[timing.offset]]`` in ``signoff/fhr.toml``, since it is clocked about 200 ps ahead of the
core registers at the ports.

In the second layout ``clk_cfg`` read 548.2 ps in shift. Timing-driven global placement had put
a buffer on ``clk_scan`` 44 um from its pin, in front of both test muxes. The flow's held run
from the pin took that buffer as a west load, so the run ended 80 um south of OCC_core, and the
run to OCC_l1 went on diagonally (L1 397.1 ps in shift). The flow now removes such buffers
before it builds the run (two on this netlist), and the run ends beside OCC_core again.

In every layout of this netlist the tree builder built a core tree deeper than release 1.4's:
path depth 10 to 15 against 9 to 14 on the released layout, with its tree-stage latency 352.7
to 383.3 ps against 337.9 to 371.0 ps. The latest routed sink of the third layout, a grid port
register behind a cloned gate, takes a branch that runs 73 um east and then 42 um back west
below the fourth level. Core insertion in func and capture (400.0 ps) and L1 insertion in
shift (394.9 ps) therefore miss the limit of 380 ps, as core insertion in shift did before, and
``signoff/pending`` lists them. No further change of the tree was tried in this release.

Placed and routed figures of the third layout: 131,969 synthesized cells, 157,941 placed at
68.9% with WNS +2.6 ps, 166,417 routed, 6,191 hold cells (4,182 on memory inputs), global-route
overflow 26 tracks, no router violation, and routed repairs that met every mode at both
corners (worst setup +8.4 ps in func and capture at SS).

Two partial sign-off runs on the third layout checked what the gate register changes at the
ports. The clock check, with the register listed under ``[[timing.offset]]`` by its RTL name,
stopped on the list (``error run: [[timing.offset]] u_clocks.cfg_port_hold matches no
register``); listed as ``u_clocks.cfg_port_hold*`` it passed, 30 of 30 items, with ``note: 1
listed registers are not held to the mean arrival`` (4,664 s, most of it in the audits of each
mode). The electrical check passed, 19 of 19. The views read-back failed at first on the five
handshake outputs, whose model arcs differed from the flat block by up to 53.0 ps at SS, because
the flat timing applies the multicycle and the model cannot: its ``clk_core`` arcs into those
ports carry the slave's own registers as well, and a trial that gave the model the same
multicycle moved those arcs by a period (736.7 ps apart at FF). The read-back now leaves out the
ports at which a multicycle ends, as it leaves out the resets and scan ports, and the
integration notes ask the chip level for the same multicycle on those arcs.

An early sign-off run on the placed design of the first layout, with the locked limits that now
give the reset ports a capture budget at the pin, passed its sdc check (32 of 32 items),
constrained and exceptions, so the two sdc rows of ``signoff/pending`` were removed.

Not run
-------

The tree builder's depth was not traced to a cause in this release. The mend was simulated at
RTL and, by the sign-off bench, on the synthesized netlist; the power-up run itself needs its
bound module and so runs on the RTL only.
