.. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode
   and at each corner (make clock-pins, run by make views). Edit the script, not this file.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29505", "SS", "354.1", "400.0", "45.9"
   "``clk_core``", "core", "``clk_core``", "29505", "TT", "275.1", "313.8", "38.6"
   "``clk_core``", "core", "``clk_core``", "29505", "FF", "233.8", "269.3", "35.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "172.1", "178.5", "6.4"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "131.2", "135.5", "4.3"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "109.2", "113.0", "3.8"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "SS", "403.3", "444.1", "40.8"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "TT", "293.9", "327.2", "33.3"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "FF", "234.3", "264.1", "29.8"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "SS", "326.0", "354.7", "28.7"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "TT", "253.2", "272.8", "19.6"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "FF", "210.0", "229.3", "19.3"

Scan shift (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_scan``", "core", "``clk_scan``", "29505", "SS", "445.5", "491.4", "45.9"
   "``clk_scan``", "core", "``clk_scan``", "29505", "TT", "351.7", "390.3", "38.6"
   "``clk_scan``", "core", "``clk_scan``", "29505", "FF", "303.3", "338.8", "35.5"
   "``clk_scan``", "l1", "``clk_scan``", "370", "SS", "388.5", "394.9", "6.4"
   "``clk_scan``", "l1", "``clk_scan``", "370", "TT", "309.6", "313.9", "4.3"
   "``clk_scan``", "l1", "``clk_scan``", "370", "FF", "268.4", "272.2", "3.8"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "361.4", "402.2", "40.8"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "287.4", "320.7", "33.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "248.7", "278.6", "29.8"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "SS", "396.5", "425.2", "28.7"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "TT", "316.6", "336.2", "19.6"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "FF", "271.3", "290.6", "19.3"

At-speed capture (``capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29505", "SS", "354.1", "400.0", "45.9"
   "``clk_core``", "core", "``clk_core``", "29505", "TT", "275.1", "313.8", "38.6"
   "``clk_core``", "core", "``clk_core``", "29505", "FF", "233.8", "269.3", "35.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "172.1", "178.5", "6.4"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "131.2", "135.5", "4.3"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "109.2", "113.0", "3.8"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "361.4", "402.2", "40.8"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "287.4", "320.7", "33.3"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "248.7", "278.6", "29.8"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "SS", "396.5", "425.2", "28.7"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "TT", "316.6", "336.2", "19.6"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "FF", "271.3", "290.6", "19.3"
