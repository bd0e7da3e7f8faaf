.. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode
   and at each corner (make clock-pins, run by make views). Edit the script, not this file.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29125", "SS", "365.5", "410.0", "44.5"
   "``clk_core``", "core", "``clk_core``", "29125", "TT", "282.2", "316.5", "34.3"
   "``clk_core``", "core", "``clk_core``", "29125", "FF", "234.4", "267.0", "32.6"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "142.4", "150.7", "8.3"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "103.4", "111.3", "7.9"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "81.9", "91.6", "9.7"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "SS", "390.9", "445.2", "54.3"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "TT", "276.0", "318.3", "42.3"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "FF", "213.6", "249.9", "36.3"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "SS", "337.6", "359.1", "21.5"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "TT", "256.8", "276.0", "19.1"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "FF", "212.4", "231.6", "19.2"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_core`` to that pin is 445.2 ps at SS, 318.3 ps at TT, 249.9 ps at FF.

Scan shift (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_scan``", "core", "``clk_scan``", "29125", "SS", "461.8", "506.4", "44.5"
   "``clk_scan``", "core", "``clk_scan``", "29125", "TT", "363.0", "397.3", "34.3"
   "``clk_scan``", "core", "``clk_scan``", "29125", "FF", "306.8", "339.4", "32.6"
   "``clk_scan``", "l1", "``clk_scan``", "370", "SS", "364.3", "372.6", "8.3"
   "``clk_scan``", "l1", "``clk_scan``", "370", "TT", "286.9", "294.8", "7.9"
   "``clk_scan``", "l1", "``clk_scan``", "370", "FF", "245.6", "255.3", "9.7"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "320.5", "374.8", "54.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "253.1", "295.4", "42.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "217.1", "253.4", "36.3"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "SS", "410.2", "431.8", "21.5"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "TT", "321.9", "341.1", "19.1"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "FF", "275.3", "294.5", "19.2"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_scan`` to that pin is 374.8 ps at SS, 295.4 ps at TT, 253.4 ps at FF.

At-speed capture (``capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29125", "SS", "365.5", "410.0", "44.5"
   "``clk_core``", "core", "``clk_core``", "29125", "TT", "282.2", "316.5", "34.3"
   "``clk_core``", "core", "``clk_core``", "29125", "FF", "234.4", "267.0", "32.6"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "142.4", "150.7", "8.3"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "103.4", "111.3", "7.9"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "81.9", "91.6", "9.7"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "320.5", "374.8", "54.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "253.1", "295.4", "42.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "217.1", "253.4", "36.3"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "SS", "410.2", "431.8", "21.5"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "TT", "321.9", "341.1", "19.1"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "FF", "275.3", "294.5", "19.2"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_scan`` to that pin is 374.8 ps at SS, 295.4 ps at TT, 253.4 ps at FF.
