.. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode
   and at each corner (make clock-pins, run by make views). Edit the script, not this file.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29505", "SS", "335.2", "377.3", "42.1"
   "``clk_core``", "core", "``clk_core``", "29505", "TT", "265.0", "298.2", "33.2"
   "``clk_core``", "core", "``clk_core``", "29505", "FF", "227.5", "258.8", "31.3"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "144.3", "148.8", "4.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "109.7", "113.3", "3.6"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "91.5", "95.3", "3.8"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "SS", "342.7", "380.6", "37.8"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "TT", "243.1", "272.4", "29.3"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "FF", "189.7", "215.3", "25.6"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "SS", "310.5", "331.0", "20.5"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "TT", "237.0", "256.0", "19.0"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "FF", "195.2", "216.0", "20.7"

Scan shift (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_scan``", "core", "``clk_scan``", "29505", "SS", "415.7", "457.9", "42.1"
   "``clk_scan``", "core", "``clk_scan``", "29505", "TT", "332.1", "365.3", "33.2"
   "``clk_scan``", "core", "``clk_scan``", "29505", "FF", "288.1", "319.4", "31.3"
   "``clk_scan``", "l1", "``clk_scan``", "370", "SS", "360.5", "365.0", "4.5"
   "``clk_scan``", "l1", "``clk_scan``", "370", "TT", "288.6", "292.2", "3.6"
   "``clk_scan``", "l1", "``clk_scan``", "370", "FF", "251.6", "255.4", "3.8"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "284.3", "322.1", "37.8"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "222.5", "251.7", "29.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "190.8", "216.4", "25.6"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "SS", "368.9", "389.4", "20.5"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "TT", "289.1", "308.1", "19.0"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "FF", "245.8", "266.6", "20.7"

At-speed capture (``capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29505", "SS", "335.2", "377.3", "42.1"
   "``clk_core``", "core", "``clk_core``", "29505", "TT", "265.0", "298.2", "33.2"
   "``clk_core``", "core", "``clk_core``", "29505", "FF", "227.5", "258.8", "31.3"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "144.3", "148.8", "4.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "109.7", "113.3", "3.6"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "91.5", "95.3", "3.8"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "284.3", "322.1", "37.8"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "222.5", "251.7", "29.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "190.8", "216.4", "25.6"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "SS", "368.9", "389.4", "20.5"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "TT", "289.1", "308.1", "19.0"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "FF", "245.8", "266.6", "20.7"
