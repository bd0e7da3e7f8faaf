.. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode
   and at each corner (make clock-pins, run by make views). Edit the script, not this file.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "28142", "SS", "364.8", "416.1", "51.3"
   "``clk_core``", "core", "``clk_core``", "28142", "TT", "285.0", "320.0", "35.0"
   "``clk_core``", "core", "``clk_core``", "28142", "FF", "240.1", "271.3", "31.2"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "159.4", "167.9", "8.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "119.5", "126.3", "6.8"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "96.8", "104.2", "7.4"
   "``clk_core``", "cfg", "``clk_cfg``", "1351", "SS", "407.0", "436.0", "29.0"
   "``clk_core``", "cfg", "``clk_cfg``", "1351", "TT", "292.8", "312.8", "20.0"
   "``clk_core``", "cfg", "``clk_cfg``", "1351", "FF", "230.3", "246.3", "15.9"
   "``clk_mac``", "mac", "``clk_mac``", "7856", "SS", "281.9", "305.3", "23.4"
   "``clk_mac``", "mac", "``clk_mac``", "7856", "TT", "216.7", "230.1", "13.4"
   "``clk_mac``", "mac", "``clk_mac``", "7856", "FF", "178.6", "191.4", "12.8"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_core`` to that pin is 436.0 ps at SS, 312.8 ps at TT, 246.3 ps at FF.

Scan shift (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_scan``", "core", "``clk_scan``", "28142", "SS", "451.7", "503.0", "51.3"
   "``clk_scan``", "core", "``clk_scan``", "28142", "TT", "357.6", "392.6", "35.0"
   "``clk_scan``", "core", "``clk_scan``", "28142", "FF", "305.4", "336.6", "31.2"
   "``clk_scan``", "l1", "``clk_scan``", "370", "SS", "368.6", "377.1", "8.5"
   "``clk_scan``", "l1", "``clk_scan``", "370", "TT", "292.8", "299.6", "6.8"
   "``clk_scan``", "l1", "``clk_scan``", "370", "FF", "251.9", "259.3", "7.4"
   "``clk_scan``", "cfg", "``clk_scan``", "1351", "SS", "335.6", "364.6", "29.0"
   "``clk_scan``", "cfg", "``clk_scan``", "1351", "TT", "265.9", "285.9", "20.0"
   "``clk_scan``", "cfg", "``clk_scan``", "1351", "FF", "228.6", "244.6", "15.9"
   "``clk_scan``", "mac", "``clk_scan``", "7856", "SS", "342.7", "366.1", "23.4"
   "``clk_scan``", "mac", "``clk_scan``", "7856", "TT", "271.2", "284.7", "13.4"
   "``clk_scan``", "mac", "``clk_scan``", "7856", "FF", "231.7", "244.5", "12.8"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_scan`` to that pin is 364.6 ps at SS, 285.9 ps at TT, 244.6 ps at FF.

At-speed capture (``capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "28142", "SS", "364.8", "416.1", "51.3"
   "``clk_core``", "core", "``clk_core``", "28142", "TT", "285.0", "320.0", "35.0"
   "``clk_core``", "core", "``clk_core``", "28142", "FF", "240.1", "271.3", "31.2"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "159.4", "167.9", "8.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "119.5", "126.3", "6.8"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "96.8", "104.2", "7.4"
   "``clk_scan``", "cfg", "``clk_scan``", "1351", "SS", "335.6", "364.6", "29.0"
   "``clk_scan``", "cfg", "``clk_scan``", "1351", "TT", "265.9", "285.9", "20.0"
   "``clk_scan``", "cfg", "``clk_scan``", "1351", "FF", "228.6", "244.6", "15.9"
   "``clk_scan``", "mac", "``clk_scan``", "7856", "SS", "342.7", "366.1", "23.4"
   "``clk_scan``", "mac", "``clk_scan``", "7856", "TT", "271.2", "284.7", "13.4"
   "``clk_scan``", "mac", "``clk_scan``", "7856", "FF", "231.7", "244.5", "12.8"

The latest sink of the cfg domain is the driver of ``clk_cfg_out``, so the delay from ``clk_scan`` to that pin is 364.6 ps at SS, 285.9 ps at TT, 244.6 ps at FF.
