.. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode
   and at each corner (make clock-pins, run by make views). Edit the script, not this file.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29125", "SS", "329.6", "369.0", "39.4"
   "``clk_core``", "core", "``clk_core``", "29125", "TT", "254.4", "286.7", "32.3"
   "``clk_core``", "core", "``clk_core``", "29125", "FF", "214.7", "246.5", "31.8"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "139.6", "148.9", "9.3"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "102.5", "111.2", "8.7"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "82.2", "91.5", "9.3"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "SS", "394.2", "424.8", "30.6"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "TT", "281.9", "303.6", "21.7"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "FF", "220.2", "238.3", "18.1"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "SS", "321.8", "342.3", "20.4"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "TT", "242.7", "262.9", "20.2"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "FF", "199.9", "221.3", "21.4"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_core`` to that pin is 424.8 ps at SS, 303.6 ps at TT, 238.3 ps at FF.

Scan shift (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_scan``", "core", "``clk_scan``", "29125", "SS", "426.2", "465.6", "39.4"
   "``clk_scan``", "core", "``clk_scan``", "29125", "TT", "335.7", "368.0", "32.3"
   "``clk_scan``", "core", "``clk_scan``", "29125", "FF", "288.7", "320.5", "31.8"
   "``clk_scan``", "l1", "``clk_scan``", "370", "SS", "369.3", "378.7", "9.3"
   "``clk_scan``", "l1", "``clk_scan``", "370", "TT", "293.5", "302.2", "8.7"
   "``clk_scan``", "l1", "``clk_scan``", "370", "FF", "253.3", "262.6", "9.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "342.2", "372.8", "30.6"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "272.2", "293.9", "21.7"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "234.0", "252.1", "18.1"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "SS", "403.3", "423.7", "20.4"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "TT", "315.3", "335.5", "20.2"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "FF", "269.8", "291.2", "21.4"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_scan`` to that pin is 372.8 ps at SS, 293.9 ps at TT, 252.1 ps at FF.

At-speed capture (``capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29125", "SS", "329.6", "369.0", "39.4"
   "``clk_core``", "core", "``clk_core``", "29125", "TT", "254.4", "286.7", "32.3"
   "``clk_core``", "core", "``clk_core``", "29125", "FF", "214.7", "246.5", "31.8"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "139.6", "148.9", "9.3"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "102.5", "111.2", "8.7"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "82.2", "91.5", "9.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "342.2", "372.8", "30.6"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "272.2", "293.9", "21.7"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "234.0", "252.1", "18.1"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "SS", "403.3", "423.7", "20.4"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "TT", "315.3", "335.5", "20.2"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "FF", "269.8", "291.2", "21.4"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_scan`` to that pin is 372.8 ps at SS, 293.9 ps at TT, 252.1 ps at FF.
