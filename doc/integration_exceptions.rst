.. Written by scripts/exception_tables.py from constraints/func.sdc, shift.sdc and capture.sdc.
   make test fails while this file differs from what the script writes.

Functional mode (``func.sdc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 14 20 20 14 26

   * - Line
     - Kind
     - From
     - To
     - Bound
     - Reason
   * - 40
     - case analysis
     - ports ``scan_en``
     -
     - 0
     - Hold the test controls at their functional values.
   * - 41
     - case analysis
     - ports ``test_mode``
     -
     - 0
     - Hold the test controls at their functional values.
   * - 43
     - case analysis
     - ports ``clk_scan``
     -
     - 0
     - The tester holds clk_scan low outside the test modes.
   * - 84
     - multicycle path, setup
     - clocks ``clk_core``
     - ports ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``, ``cfg_rvalid``
     - 2 cycles
     - The handshake outputs are gated by a clk_core register that changes only on the edges where clk_cfg rises or is held, so it has a whole clk_cfg period to the port, as the slave's own registers have. The testbench asserts that it never changes on an edge where clk_cfg falls.
   * - 87
     - multicycle path, hold
     - clocks ``clk_core``
     - ports ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``, ``cfg_rvalid``
     - 1 cycle
     - Its hold is checked against the clk_cfg_out edge at which it changes.
   * - 102
     - false path
     - any
     - ports ``scan_out*``
     -
     - Each scan output carries its chain's last register, which the tester samples only in shift, on clk_scan; in functional mode the port has no timing.
   * - 134
     - false path
     - any
     - ``$chain_links``
     -
     - The scan flops' SI pins take data only while scan_en is 1. The kit's scan flop keeps a check on SI that no case analysis turns off, so functional timing drops the scan paths here. scan_in reaches only the first scan input of each chain, which may lie in another domain: bound those to a clk_scan period and drop the rest, past every buffer that the repairs add.
   * - 135
     - max delay
     - ports ``scan_in*``
     - ``$chain_heads``
     - 10000 ps, clock latency ignored
     - The scan flops' SI pins take data only while scan_en is 1. The kit's scan flop keeps a check on SI that no case analysis turns off, so functional timing drops the scan paths here. scan_in reaches only the first scan input of each chain, which may lie in another domain: bound those to a clk_scan period and drop the rest, past every buffer that the repairs add.
   * - 136
     - false path, hold
     - ports ``scan_in*``
     - ``$chain_heads``
     -
     - The scan flops' SI pins take data only while scan_en is 1. The kit's scan flop keeps a check on SI that no case analysis turns off, so functional timing drops the scan paths here. scan_in reaches only the first scan input of each chain, which may lie in another domain: bound those to a clk_scan period and drop the rest, past every buffer that the repairs add.
   * - 141
     - max delay
     - ports ``rst_core_n``, ``rst_cfg_n``
     - any
     - 740 ps, clock latency ignored
     - Resets are asserted at any time and released through a synchronizer in each domain they clear: bound each to a period of its fastest domain so that every synchronizer releases in the same cycle.
   * - 142
     - max delay
     - ports ``rst_mac_n``
     - any
     - 740 ps, clock latency ignored
     - Resets are asserted at any time and released through a synchronizer in each domain they clear: bound each to a period of its fastest domain so that every synchronizer releases in the same cycle.
   * - 143
     - max delay
     - ports ``rst_l1_n``
     - any
     - 740 ps, clock latency ignored
     - Resets are asserted at any time and released through a synchronizer in each domain they clear: bound each to a period of its fastest domain so that every synchronizer releases in the same cycle.
   * - 145
     - false path, hold
     - ports ``rst_core_n``, ``rst_l1_n``, ``rst_mac_n``, ``rst_cfg_n``
     - any
     -
     - Hold is not checked on an asynchronous reset.
   * - 148
     - max delay
     - ports ``occ_trigger``
     - any
     - 740 ps, clock latency ignored
     - occ_trigger comes from the tester and is synchronized inside each OCC.
   * - 150
     - false path, hold
     - ports ``occ_trigger``
     - any
     -
     - Hold is not checked on an input into a synchronizer.
   * - 154
     - max delay
     - clocks ``clk_mac``
     - clocks ``clk_core``
     - 740 ps, clock latency ignored
     - Link FIFOs cross from clk_mac into clk_core through Gray pointers and synchronizers; the bound keeps a pointer's bits within one core cycle of each other.
   * - 155
     - max delay
     - clocks ``clk_core``
     - clocks ``clk_mac``
     - 740 ps, clock latency ignored
     - Link FIFOs cross from clk_mac into clk_core through Gray pointers and synchronizers; the bound keeps a pointer's bits within one core cycle of each other.
   * - 157
     - false path, hold
     - clocks ``clk_mac``
     - clocks ``clk_core``
     -
     - Hold is not checked across the link FIFOs.
   * - 158
     - false path, hold
     - clocks ``clk_core``
     - clocks ``clk_mac``
     -
     - Hold is not checked across the link FIFOs.
   * - 161
     - max delay
     - clocks ``clk_core``
     - clocks ``clk_l1``
     - 740 ps, clock latency ignored
     - L1 FIFOs cross between clk_core and clk_l1 the same way.
   * - 162
     - max delay
     - clocks ``clk_l1``
     - clocks ``clk_core``
     - 740 ps, clock latency ignored
     - L1 FIFOs cross between clk_core and clk_l1 the same way.
   * - 164
     - false path, hold
     - clocks ``clk_core``
     - clocks ``clk_l1``
     -
     - Hold is not checked across the L1 FIFOs.
   * - 165
     - false path, hold
     - clocks ``clk_l1``
     - clocks ``clk_core``
     -
     - Hold is not checked across the L1 FIFOs.

Scan shift (``shift.sdc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 14 20 20 14 26

   * - Line
     - Kind
     - From
     - To
     - Bound
     - Reason
   * - 23
     - case analysis
     - ports ``test_mode``
     -
     - 1
     - Shift: both OCCs and the static test muxes select clk_scan.
   * - 24
     - case analysis
     - ports ``scan_en``
     -
     - 1
     - Shift: both OCCs and the static test muxes select clk_scan.
   * - 27
     - case analysis
     - ports ``clk_mac``
     -
     - 0
     - The link clock stops while test_mode puts its domain on clk_scan.
   * - 32
     - disabled arc
     - ``CLK`` of cells ``u_clocks.u_occ_core.u_fast_gate.u_icg``, ``u_clocks.u_occ_l1.u_fast_gate.u_icg``
     - ``GCLK``
     -
     - The OCCs hold their fast gates shut while scan_en is 1, but OpenSTA still passes the PLL clocks through a gate whose enable is not constant: disable the gates' clock arcs so that the core and L1 registers see clk_scan alone.
   * - 38
     - max delay
     - any
     - ``$scan_gate_enables``
     - 10000 ps, clock latency ignored
     - The scan gates' enables come from the fast clocks' registers. They change only while the tester holds clk_scan low at the switch into shift, and stay constant while it shifts: bound them to a clk_scan period.
   * - 39
     - false path, hold
     - any
     - ``$scan_gate_enables``
     -
     - The scan gates' enables come from the fast clocks' registers. They change only while the tester holds clk_scan low at the switch into shift, and stay constant while it shifts: bound them to a clk_scan period.
   * - 43
     - disabled arc
     - ``CLK`` of cells ``u_clocks.u_cfg_divider.clk_div*``
     - ``QN``
     -
     - test_mode selects clk_scan at the configuration clock's test mux, so the divider's output reaches no register in shift; stopping it there also drops a gating check of clk_scan against it.
   * - 59
     - false path
     - any
     - ``$scan_data``
     -
     - Every scan flop takes SI while scan_en is 1. The kit's scan flop keeps a check on D that no case analysis turns off, so shift timing drops the scan flops' D pins and keeps the chains. Gates with an input named D are passed by; the kit's registers and latches are named DFF, ASYNC_DFF, DHL and DLL.
   * - 63
     - max delay
     - any
     - ``$clock_unit_data``
     - 10000 ps, clock latency ignored
     - The clock unit's registers are not scanned. Their synchronizers sample the tester's inputs and the other domains, which hold still while the chains shift: bound them to a clk_scan period.
   * - 64
     - false path, hold
     - any
     - ``$clock_unit_data``
     -
     - The clock unit's registers are not scanned. Their synchronizers sample the tester's inputs and the other domains, which hold still while the chains shift: bound them to a clk_scan period.

At-speed capture (``capture.sdc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 14 20 20 14 26

   * - Line
     - Kind
     - From
     - To
     - Bound
     - Reason
   * - 19
     - case analysis
     - ports ``test_mode``
     -
     - 1
     - Capture: test muxes on clk_scan, OCCs on their PLL clocks.
   * - 20
     - case analysis
     - ports ``scan_en``
     -
     - 0
     - Capture: test muxes on clk_scan, OCCs on their PLL clocks.
   * - 23
     - case analysis
     - ports ``clk_mac``
     -
     - 0
     - The link clock stops while test_mode puts its domain on clk_scan.
   * - 28
     - disabled arc
     - ``CLK`` of cells ``u_clocks.u_occ_core.u_scan_gate.u_icg``, ``u_clocks.u_occ_l1.u_scan_gate.u_icg``
     - ``GCLK``
     -
     - The OCCs hold their scan gates shut while scan_en is 0, but OpenSTA still passes clk_scan through a gate whose enable is constant: disable the gates' clock arcs so that the core and L1 registers see only their PLL clocks.
   * - 61
     - false path
     - any
     - ``$chain_links``
     -
     - The scan flops' SI pins take data only while scan_en is 1. The kit's scan flop keeps a check on SI that no case analysis turns off, so capture timing drops the scan paths here. scan_in reaches only the first scan input of each chain, which may lie in another domain: bound those to a clk_scan period and drop the rest, past every buffer that the repairs add.
   * - 62
     - max delay
     - ports ``scan_in*``
     - ``$chain_heads``
     - 10000 ps, clock latency ignored
     - The scan flops' SI pins take data only while scan_en is 1. The kit's scan flop keeps a check on SI that no case analysis turns off, so capture timing drops the scan paths here. scan_in reaches only the first scan input of each chain, which may lie in another domain: bound those to a clk_scan period and drop the rest, past every buffer that the repairs add.
   * - 63
     - false path, hold
     - ports ``scan_in*``
     - ``$chain_heads``
     -
     - The scan flops' SI pins take data only while scan_en is 1. The kit's scan flop keeps a check on SI that no case analysis turns off, so capture timing drops the scan paths here. scan_in reaches only the first scan input of each chain, which may lie in another domain: bound those to a clk_scan period and drop the rest, past every buffer that the repairs add.
   * - 67
     - false path
     - any
     - ports ``scan_out*``
     -
     - Each scan output carries its chain's last register, which the tester samples only in shift.
   * - 118
     - max delay
     - ports ``occ_trigger``
     - any
     - 740 ps, clock latency ignored
     - occ_trigger comes from the tester and is synchronized inside each OCC.
   * - 120
     - false path, hold
     - ports ``occ_trigger``
     - any
     -
     - Hold is not checked on an input into a synchronizer.
   * - 134
     - max delay
     - ports ``rst_core_n``, ``rst_l1_n``, ``rst_mac_n``, ``rst_cfg_n``
     - clocks ``clk_core``, ``clk_l1``
     - 740 ps, clock latency ignored
     - In capture a reset goes from the tester straight to the core and L1 registers, a crossing from clk_scan that is not captured at speed. The tester changes a reset on the falling clk_scan edge before the rising edge that raises occ_trigger at the latest, and the first OCC pulse comes three fast cycles after the edge at which the trigger's first synchronizer stage takes it. One core period bounds the resets as it bounds the other crossings from clk_scan.
   * - 139
     - max delay
     - ports ``rst_core_n``, ``rst_l1_n``, ``rst_mac_n``, ``rst_cfg_n``
     - ports ``l1_0_tvalid``, ``l1_1_tvalid``
     - 5000 ps, clock latency ignored
     - Through the bypass a reset also reaches the L1 valid outputs without a register. Whatever takes them outside captures on the rising clk_scan edge half a period after the change at the earliest, or on clk_l1 pulses that come later still, so half a clk_scan period bounds these paths.
   * - 144
     - false path, hold
     - ports ``rst_core_n``, ``rst_l1_n``, ``rst_mac_n``, ``rst_cfg_n``
     - clocks ``clk_core``, ``clk_l1``
     -
     - Hold is not checked from the resets into the core and L1 registers and outputs. The tester never changes a reset on the falling clk_scan edge that follows the trigger, so the next change comes 15 ns after the trigger, when both pulses have passed.
   * - 149
     - max delay
     - clocks ``clk_scan``, ``clk_cfg_out``
     - clocks ``clk_core``, ``clk_l1``
     - 740 ps, clock latency ignored
     - Paths between clk_scan and the at-speed clocks are not captured at speed: the link and configuration domains meet the core and L1 domains here. Bound them to a core period, as in functional mode.
   * - 150
     - max delay
     - clocks ``clk_core``, ``clk_l1``
     - clocks ``clk_scan``, ``clk_cfg_out``
     - 740 ps, clock latency ignored
     - Paths between clk_scan and the at-speed clocks are not captured at speed: the link and configuration domains meet the core and L1 domains here. Bound them to a core period, as in functional mode.
   * - 152
     - false path, hold
     - clocks ``clk_scan``, ``clk_cfg_out``
     - clocks ``clk_core``, ``clk_l1``
     -
     - Hold is not checked between clk_scan and the at-speed clocks.
   * - 153
     - false path, hold
     - clocks ``clk_core``, ``clk_l1``
     - clocks ``clk_scan``, ``clk_cfg_out``
     -
     - Hold is not checked between clk_scan and the at-speed clocks.
   * - 157
     - max delay
     - clocks ``clk_core``
     - clocks ``clk_l1``
     - 740 ps, clock latency ignored
     - The L1 FIFOs cross between clk_core and clk_l1 through Gray pointers and synchronizers, which are not captured at speed either.
   * - 158
     - max delay
     - clocks ``clk_l1``
     - clocks ``clk_core``
     - 740 ps, clock latency ignored
     - The L1 FIFOs cross between clk_core and clk_l1 through Gray pointers and synchronizers, which are not captured at speed either.
   * - 160
     - false path, hold
     - clocks ``clk_core``
     - clocks ``clk_l1``
     -
     - Hold is not checked across the L1 FIFOs.
   * - 161
     - false path, hold
     - clocks ``clk_l1``
     - clocks ``clk_core``
     -
     - Hold is not checked across the L1 FIFOs.
