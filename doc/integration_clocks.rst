.. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode
   and at each corner (make clock-pins, run by make views). Edit the script, not this file.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29125", "SS", "328.6", "367.8", "39.2"
   "``clk_core``", "core", "``clk_core``", "29125", "TT", "253.7", "285.3", "31.5"
   "``clk_core``", "core", "``clk_core``", "29125", "FF", "213.7", "245.2", "31.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "126.5", "136.0", "9.4"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "94.8", "103.6", "8.8"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "78.2", "87.2", "9.0"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "SS", "396.4", "406.6", "10.3"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "TT", "280.7", "290.1", "9.4"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "FF", "218.4", "227.7", "9.3"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "SS", "321.4", "342.6", "21.2"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "TT", "242.6", "263.3", "20.7"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "FF", "199.7", "221.2", "21.5"

Scan shift (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_scan``", "core", "``clk_scan``", "29125", "SS", "424.3", "463.5", "39.2"
   "``clk_scan``", "core", "``clk_scan``", "29125", "TT", "335.1", "366.6", "31.5"
   "``clk_scan``", "core", "``clk_scan``", "29125", "FF", "288.3", "319.8", "31.5"
   "``clk_scan``", "l1", "``clk_scan``", "370", "SS", "346.3", "355.7", "9.4"
   "``clk_scan``", "l1", "``clk_scan``", "370", "TT", "277.2", "286.0", "8.8"
   "``clk_scan``", "l1", "``clk_scan``", "370", "FF", "241.6", "250.6", "9.0"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "335.4", "345.7", "10.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "266.2", "275.7", "9.4"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "229.6", "239.0", "9.3"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "SS", "401.2", "422.4", "21.2"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "TT", "314.7", "335.4", "20.7"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "FF", "269.7", "291.2", "21.5"

At-speed capture (``capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29125", "SS", "328.6", "367.8", "39.2"
   "``clk_core``", "core", "``clk_core``", "29125", "TT", "253.7", "285.3", "31.5"
   "``clk_core``", "core", "``clk_core``", "29125", "FF", "213.7", "245.2", "31.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "126.5", "136.0", "9.4"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "94.8", "103.6", "8.8"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "78.2", "87.2", "9.0"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "335.4", "345.7", "10.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "266.2", "275.7", "9.4"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "229.6", "239.0", "9.3"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "SS", "401.2", "422.4", "21.2"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "TT", "314.7", "335.4", "20.7"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "FF", "269.7", "291.2", "21.5"
