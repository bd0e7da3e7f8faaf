.. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode
   and at each corner (make clock-pins, run by make views). Edit the script, not this file.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29125", "SS", "363.9", "405.8", "41.9"
   "``clk_core``", "core", "``clk_core``", "29125", "TT", "280.6", "312.4", "31.9"
   "``clk_core``", "core", "``clk_core``", "29125", "FF", "232.7", "263.4", "30.8"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "142.3", "150.5", "8.2"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "103.3", "110.9", "7.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "81.9", "91.3", "9.4"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "SS", "387.2", "441.6", "54.5"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "TT", "273.9", "316.4", "42.5"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "FF", "212.4", "248.8", "36.4"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "SS", "337.9", "357.0", "19.1"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "TT", "256.4", "274.3", "18.0"
   "``clk_mac``", "mac", "``clk_mac``", "8624", "FF", "211.9", "230.2", "18.3"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_core`` to that pin is 441.6 ps at SS, 316.4 ps at TT, 248.8 ps at FF.

Scan shift (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_scan``", "core", "``clk_scan``", "29125", "SS", "463.2", "505.1", "41.9"
   "``clk_scan``", "core", "``clk_scan``", "29125", "TT", "363.6", "395.5", "31.9"
   "``clk_scan``", "core", "``clk_scan``", "29125", "FF", "307.0", "337.8", "30.8"
   "``clk_scan``", "l1", "``clk_scan``", "370", "SS", "368.9", "377.1", "8.2"
   "``clk_scan``", "l1", "``clk_scan``", "370", "TT", "292.3", "299.8", "7.5"
   "``clk_scan``", "l1", "``clk_scan``", "370", "FF", "251.4", "260.7", "9.4"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "324.3", "378.8", "54.5"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "256.3", "298.8", "42.5"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "219.9", "256.4", "36.4"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "SS", "413.4", "432.5", "19.1"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "TT", "323.8", "341.7", "18.0"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "FF", "276.9", "295.2", "18.3"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_scan`` to that pin is 378.8 ps at SS, 298.8 ps at TT, 256.4 ps at FF.

At-speed capture (``capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29125", "SS", "363.9", "405.8", "41.9"
   "``clk_core``", "core", "``clk_core``", "29125", "TT", "280.6", "312.4", "31.9"
   "``clk_core``", "core", "``clk_core``", "29125", "FF", "232.7", "263.4", "30.8"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "142.3", "150.5", "8.2"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "103.3", "110.9", "7.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "81.9", "91.3", "9.4"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "324.3", "378.8", "54.5"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "256.3", "298.8", "42.5"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "219.9", "256.4", "36.4"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "SS", "413.4", "432.5", "19.1"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "TT", "323.8", "341.7", "18.0"
   "``clk_scan``", "mac", "``clk_scan``", "8624", "FF", "276.9", "295.2", "18.3"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_scan`` to that pin is 378.8 ps at SS, 298.8 ps at TT, 256.4 ps at FF.
