.. Written by scripts/clock_pins.py from the clock measurement of the routed layout in each mode
   and at each corner (make clock-pins, run by make views). Edit the script, not this file.

Functional mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29505", "SS", "320.3", "370.7", "50.4"
   "``clk_core``", "core", "``clk_core``", "29505", "TT", "242.0", "299.5", "57.5"
   "``clk_core``", "core", "``clk_core``", "29505", "FF", "191.0", "265.0", "74.0"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "158.1", "166.4", "8.4"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "119.2", "125.6", "6.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "96.3", "106.7", "10.4"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "SS", "415.8", "425.4", "9.6"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "TT", "303.9", "313.6", "9.7"
   "``clk_core``", "cfg", "``clk_cfg``", "1382", "FF", "242.3", "253.9", "11.6"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "SS", "320.6", "344.9", "24.3"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "TT", "246.2", "263.9", "17.6"
   "``clk_mac``", "mac", "``clk_mac``", "8435", "FF", "204.4", "221.0", "16.6"

Scan shift (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_scan``", "core", "``clk_scan``", "29505", "SS", "399.3", "449.8", "50.4"
   "``clk_scan``", "core", "``clk_scan``", "29505", "TT", "306.4", "363.9", "57.5"
   "``clk_scan``", "core", "``clk_scan``", "29505", "FF", "248.3", "322.3", "74.0"
   "``clk_scan``", "l1", "``clk_scan``", "370", "SS", "329.7", "338.1", "8.4"
   "``clk_scan``", "l1", "``clk_scan``", "370", "TT", "263.7", "270.2", "6.4"
   "``clk_scan``", "l1", "``clk_scan``", "370", "FF", "227.2", "237.6", "10.4"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "375.5", "385.1", "9.6"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "293.4", "303.2", "9.7"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "250.0", "261.6", "11.6"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "SS", "391.6", "415.9", "24.3"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "TT", "306.1", "323.7", "17.6"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "FF", "260.0", "276.6", "16.6"

At-speed capture (``capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Pin", "Domain", "Clock", "Sinks", "Corner", "Earliest (ps)", "Latest (ps)", "Skew (ps)"

   "``clk_core``", "core", "``clk_core``", "29505", "SS", "320.3", "370.7", "50.4"
   "``clk_core``", "core", "``clk_core``", "29505", "TT", "242.0", "299.5", "57.5"
   "``clk_core``", "core", "``clk_core``", "29505", "FF", "191.0", "265.0", "74.0"
   "``clk_l1``", "l1", "``clk_l1``", "370", "SS", "158.1", "166.4", "8.4"
   "``clk_l1``", "l1", "``clk_l1``", "370", "TT", "119.2", "125.6", "6.5"
   "``clk_l1``", "l1", "``clk_l1``", "370", "FF", "96.3", "106.7", "10.4"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "SS", "375.5", "385.1", "9.6"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "TT", "293.4", "303.2", "9.7"
   "``clk_scan``", "cfg", "``clk_scan``", "1382", "FF", "250.0", "261.6", "11.6"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "SS", "391.6", "415.9", "24.3"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "TT", "306.1", "323.7", "17.6"
   "``clk_scan``", "mac", "``clk_scan``", "8435", "FF", "260.0", "276.6", "16.6"
