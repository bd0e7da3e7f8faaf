.. Written by scripts/pin_tables.py from the routed DEF (make pin-tables, run by make views).
   Edit the script, not this file.

The die is 273.024 um wide and 436.860 um high. Positions are pin centres.

West edge, 304 pins from the south end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Order", "Pin", "Direction", "Layer", "y (um)", "Edge (%)"

   "1", "``rx0_tdata[63]``", "input", "M4", "97.740", "22.4"
   "2", "``rx0_tdata[62]``", "input", "M4", "97.836", "22.4"
   "3", "``rx0_tdata[61]``", "input", "M4", "97.932", "22.4"
   "4", "``rx0_tdata[60]``", "input", "M4", "98.028", "22.4"
   "5", "``rx0_tdata[59]``", "input", "M4", "98.124", "22.5"
   "6", "``rx0_tdata[58]``", "input", "M4", "98.220", "22.5"
   "7", "``rx0_tdata[57]``", "input", "M4", "98.316", "22.5"
   "8", "``rx0_tdata[56]``", "input", "M4", "98.412", "22.5"
   "9", "``rx0_tdata[55]``", "input", "M4", "98.508", "22.5"
   "10", "``rx0_tdata[54]``", "input", "M4", "98.604", "22.6"
   "11", "``rx0_tdata[53]``", "input", "M4", "98.700", "22.6"
   "12", "``rx0_tdata[52]``", "input", "M4", "98.796", "22.6"
   "13", "``rx0_tdata[51]``", "input", "M4", "98.892", "22.6"
   "14", "``rx0_tdata[50]``", "input", "M4", "98.988", "22.7"
   "15", "``rx0_tdata[49]``", "input", "M4", "99.084", "22.7"
   "16", "``rx0_tdata[48]``", "input", "M4", "99.180", "22.7"
   "17", "``rx0_tdata[47]``", "input", "M4", "99.276", "22.7"
   "18", "``rx0_tdata[46]``", "input", "M4", "99.372", "22.7"
   "19", "``rx0_tdata[45]``", "input", "M4", "99.468", "22.8"
   "20", "``rx0_tdata[44]``", "input", "M4", "99.564", "22.8"
   "21", "``rx0_tdata[43]``", "input", "M4", "99.660", "22.8"
   "22", "``rx0_tdata[42]``", "input", "M4", "99.756", "22.8"
   "23", "``rx0_tdata[41]``", "input", "M4", "99.852", "22.9"
   "24", "``rx0_tdata[40]``", "input", "M4", "99.948", "22.9"
   "25", "``rx0_tdata[39]``", "input", "M4", "100.044", "22.9"
   "26", "``rx0_tdata[38]``", "input", "M4", "100.140", "22.9"
   "27", "``rx0_tdata[37]``", "input", "M4", "100.236", "22.9"
   "28", "``rx0_tdata[36]``", "input", "M4", "100.332", "23.0"
   "29", "``rx0_tdata[35]``", "input", "M4", "100.428", "23.0"
   "30", "``rx0_tdata[34]``", "input", "M4", "100.524", "23.0"
   "31", "``rx0_tdata[33]``", "input", "M4", "100.620", "23.0"
   "32", "``rx0_tdata[32]``", "input", "M4", "100.716", "23.1"
   "33", "``rx0_tdata[31]``", "input", "M4", "100.812", "23.1"
   "34", "``rx0_tdata[30]``", "input", "M4", "100.908", "23.1"
   "35", "``rx0_tdata[29]``", "input", "M4", "101.004", "23.1"
   "36", "``rx0_tdata[28]``", "input", "M4", "101.100", "23.1"
   "37", "``rx0_tdata[27]``", "input", "M4", "101.196", "23.2"
   "38", "``rx0_tdata[26]``", "input", "M4", "101.292", "23.2"
   "39", "``rx0_tdata[25]``", "input", "M4", "101.388", "23.2"
   "40", "``rx0_tdata[24]``", "input", "M4", "101.484", "23.2"
   "41", "``rx0_tdata[23]``", "input", "M4", "101.580", "23.3"
   "42", "``rx0_tdata[22]``", "input", "M4", "101.676", "23.3"
   "43", "``rx0_tdata[21]``", "input", "M4", "101.772", "23.3"
   "44", "``rx0_tdata[20]``", "input", "M4", "101.868", "23.3"
   "45", "``rx0_tdata[19]``", "input", "M4", "101.964", "23.3"
   "46", "``rx0_tdata[18]``", "input", "M4", "102.060", "23.4"
   "47", "``rx0_tdata[17]``", "input", "M4", "102.156", "23.4"
   "48", "``rx0_tdata[16]``", "input", "M4", "102.252", "23.4"
   "49", "``rx0_tdata[15]``", "input", "M4", "102.348", "23.4"
   "50", "``rx0_tdata[14]``", "input", "M4", "102.444", "23.5"
   "51", "``rx0_tdata[13]``", "input", "M4", "102.540", "23.5"
   "52", "``rx0_tdata[12]``", "input", "M4", "102.636", "23.5"
   "53", "``rx0_tdata[11]``", "input", "M4", "102.732", "23.5"
   "54", "``rx0_tdata[10]``", "input", "M4", "102.828", "23.5"
   "55", "``rx0_tdata[9]``", "input", "M4", "102.924", "23.6"
   "56", "``rx0_tdata[8]``", "input", "M4", "103.020", "23.6"
   "57", "``rx0_tdata[7]``", "input", "M4", "103.116", "23.6"
   "58", "``rx0_tdata[6]``", "input", "M4", "103.212", "23.6"
   "59", "``rx0_tdata[5]``", "input", "M4", "103.308", "23.6"
   "60", "``rx0_tdata[4]``", "input", "M4", "103.404", "23.7"
   "61", "``rx0_tdata[3]``", "input", "M4", "103.500", "23.7"
   "62", "``rx0_tdata[2]``", "input", "M4", "103.596", "23.7"
   "63", "``rx0_tdata[1]``", "input", "M4", "103.692", "23.7"
   "64", "``rx0_tdata[0]``", "input", "M4", "103.788", "23.8"
   "65", "``rx0_tkeep[7]``", "input", "M4", "103.884", "23.8"
   "66", "``rx0_tkeep[6]``", "input", "M4", "103.980", "23.8"
   "67", "``rx0_tkeep[5]``", "input", "M4", "104.076", "23.8"
   "68", "``rx0_tkeep[4]``", "input", "M4", "104.172", "23.8"
   "69", "``rx0_tkeep[3]``", "input", "M4", "104.268", "23.9"
   "70", "``rx0_tkeep[2]``", "input", "M4", "104.364", "23.9"
   "71", "``rx0_tkeep[1]``", "input", "M4", "104.460", "23.9"
   "72", "``rx0_tkeep[0]``", "input", "M4", "104.556", "23.9"
   "73", "``rx0_tlast``", "input", "M4", "104.652", "24.0"
   "74", "``rx0_tvalid``", "input", "M4", "104.748", "24.0"
   "75", "``rx0_tready``", "output", "M4", "104.844", "24.0"
   "76", "``rx1_tdata[63]``", "input", "M4", "186.636", "42.7"
   "77", "``rx1_tdata[62]``", "input", "M4", "186.732", "42.7"
   "78", "``rx1_tdata[61]``", "input", "M4", "186.828", "42.8"
   "79", "``rx1_tdata[60]``", "input", "M4", "186.924", "42.8"
   "80", "``rx1_tdata[59]``", "input", "M4", "187.020", "42.8"
   "81", "``rx1_tdata[58]``", "input", "M4", "187.116", "42.8"
   "82", "``rx1_tdata[57]``", "input", "M4", "187.212", "42.9"
   "83", "``rx1_tdata[56]``", "input", "M4", "187.308", "42.9"
   "84", "``rx1_tdata[55]``", "input", "M4", "187.404", "42.9"
   "85", "``rx1_tdata[54]``", "input", "M4", "187.500", "42.9"
   "86", "``rx1_tdata[53]``", "input", "M4", "187.596", "42.9"
   "87", "``rx1_tdata[52]``", "input", "M4", "187.692", "43.0"
   "88", "``rx1_tdata[51]``", "input", "M4", "187.788", "43.0"
   "89", "``rx1_tdata[50]``", "input", "M4", "187.884", "43.0"
   "90", "``rx1_tdata[49]``", "input", "M4", "187.980", "43.0"
   "91", "``rx1_tdata[48]``", "input", "M4", "188.076", "43.1"
   "92", "``rx1_tdata[47]``", "input", "M4", "188.172", "43.1"
   "93", "``rx1_tdata[46]``", "input", "M4", "188.268", "43.1"
   "94", "``rx1_tdata[45]``", "input", "M4", "188.364", "43.1"
   "95", "``rx1_tdata[44]``", "input", "M4", "188.460", "43.1"
   "96", "``rx1_tdata[43]``", "input", "M4", "188.556", "43.2"
   "97", "``rx1_tdata[42]``", "input", "M4", "188.652", "43.2"
   "98", "``rx1_tdata[41]``", "input", "M4", "188.748", "43.2"
   "99", "``rx1_tdata[40]``", "input", "M4", "188.844", "43.2"
   "100", "``rx1_tdata[39]``", "input", "M4", "188.940", "43.2"
   "101", "``rx1_tdata[38]``", "input", "M4", "189.036", "43.3"
   "102", "``rx1_tdata[37]``", "input", "M4", "189.132", "43.3"
   "103", "``rx1_tdata[36]``", "input", "M4", "189.228", "43.3"
   "104", "``rx1_tdata[35]``", "input", "M4", "189.324", "43.3"
   "105", "``rx1_tdata[34]``", "input", "M4", "189.420", "43.4"
   "106", "``rx1_tdata[33]``", "input", "M4", "189.516", "43.4"
   "107", "``rx1_tdata[32]``", "input", "M4", "189.612", "43.4"
   "108", "``rx1_tdata[31]``", "input", "M4", "189.708", "43.4"
   "109", "``rx1_tdata[30]``", "input", "M4", "189.804", "43.4"
   "110", "``rx1_tdata[29]``", "input", "M4", "189.900", "43.5"
   "111", "``rx1_tdata[28]``", "input", "M4", "189.996", "43.5"
   "112", "``rx1_tdata[27]``", "input", "M4", "190.092", "43.5"
   "113", "``rx1_tdata[26]``", "input", "M4", "190.188", "43.5"
   "114", "``rx1_tdata[25]``", "input", "M4", "190.284", "43.6"
   "115", "``rx1_tdata[24]``", "input", "M4", "190.380", "43.6"
   "116", "``rx1_tdata[23]``", "input", "M4", "190.476", "43.6"
   "117", "``rx1_tdata[22]``", "input", "M4", "190.572", "43.6"
   "118", "``rx1_tdata[21]``", "input", "M4", "190.668", "43.6"
   "119", "``rx1_tdata[20]``", "input", "M4", "190.764", "43.7"
   "120", "``rx1_tdata[19]``", "input", "M4", "190.860", "43.7"
   "121", "``rx1_tdata[18]``", "input", "M4", "190.956", "43.7"
   "122", "``rx1_tdata[17]``", "input", "M4", "191.052", "43.7"
   "123", "``rx1_tdata[16]``", "input", "M4", "191.148", "43.8"
   "124", "``rx1_tdata[15]``", "input", "M4", "191.244", "43.8"
   "125", "``rx1_tdata[14]``", "input", "M4", "191.340", "43.8"
   "126", "``rx1_tdata[13]``", "input", "M4", "191.436", "43.8"
   "127", "``rx1_tdata[12]``", "input", "M4", "191.532", "43.8"
   "128", "``rx1_tdata[11]``", "input", "M4", "191.628", "43.9"
   "129", "``rx1_tdata[10]``", "input", "M4", "191.724", "43.9"
   "130", "``rx1_tdata[9]``", "input", "M4", "191.820", "43.9"
   "131", "``rx1_tdata[8]``", "input", "M4", "191.916", "43.9"
   "132", "``rx1_tdata[7]``", "input", "M4", "192.012", "44.0"
   "133", "``rx1_tdata[6]``", "input", "M4", "192.108", "44.0"
   "134", "``rx1_tdata[5]``", "input", "M4", "192.204", "44.0"
   "135", "``rx1_tdata[4]``", "input", "M4", "192.300", "44.0"
   "136", "``rx1_tdata[3]``", "input", "M4", "192.396", "44.0"
   "137", "``rx1_tdata[2]``", "input", "M4", "192.492", "44.1"
   "138", "``rx1_tdata[1]``", "input", "M4", "192.588", "44.1"
   "139", "``rx1_tdata[0]``", "input", "M4", "192.684", "44.1"
   "140", "``rx1_tkeep[7]``", "input", "M4", "192.780", "44.1"
   "141", "``rx1_tkeep[6]``", "input", "M4", "192.876", "44.2"
   "142", "``rx1_tkeep[5]``", "input", "M4", "192.972", "44.2"
   "143", "``rx1_tkeep[4]``", "input", "M4", "193.068", "44.2"
   "144", "``rx1_tkeep[3]``", "input", "M4", "193.164", "44.2"
   "145", "``rx1_tkeep[2]``", "input", "M4", "193.260", "44.2"
   "146", "``rx1_tkeep[1]``", "input", "M4", "193.356", "44.3"
   "147", "``rx1_tkeep[0]``", "input", "M4", "193.452", "44.3"
   "148", "``rx1_tlast``", "input", "M4", "193.548", "44.3"
   "149", "``rx1_tvalid``", "input", "M4", "193.644", "44.3"
   "150", "``rx1_tready``", "output", "M4", "193.740", "44.3"
   "151", "``clk_mac``", "input", "M4", "206.508", "47.3"
   "152", "``rst_mac_n``", "input", "M4", "206.604", "47.3"
   "153", "``clk_core``", "input", "M4", "206.700", "47.3"
   "154", "``rst_core_n``", "input", "M4", "206.796", "47.3"
   "155", "``rx2_tdata[63]``", "input", "M4", "235.980", "54.0"
   "156", "``rx2_tdata[62]``", "input", "M4", "236.076", "54.0"
   "157", "``rx2_tdata[61]``", "input", "M4", "236.172", "54.1"
   "158", "``rx2_tdata[60]``", "input", "M4", "236.268", "54.1"
   "159", "``rx2_tdata[59]``", "input", "M4", "236.364", "54.1"
   "160", "``rx2_tdata[58]``", "input", "M4", "236.460", "54.1"
   "161", "``rx2_tdata[57]``", "input", "M4", "236.556", "54.1"
   "162", "``rx2_tdata[56]``", "input", "M4", "236.652", "54.2"
   "163", "``rx2_tdata[55]``", "input", "M4", "236.748", "54.2"
   "164", "``rx2_tdata[54]``", "input", "M4", "236.844", "54.2"
   "165", "``rx2_tdata[53]``", "input", "M4", "236.940", "54.2"
   "166", "``rx2_tdata[52]``", "input", "M4", "237.036", "54.3"
   "167", "``rx2_tdata[51]``", "input", "M4", "237.132", "54.3"
   "168", "``rx2_tdata[50]``", "input", "M4", "237.228", "54.3"
   "169", "``rx2_tdata[49]``", "input", "M4", "237.324", "54.3"
   "170", "``rx2_tdata[48]``", "input", "M4", "237.420", "54.3"
   "171", "``rx2_tdata[47]``", "input", "M4", "237.516", "54.4"
   "172", "``rx2_tdata[46]``", "input", "M4", "237.612", "54.4"
   "173", "``rx2_tdata[45]``", "input", "M4", "237.708", "54.4"
   "174", "``rx2_tdata[44]``", "input", "M4", "237.804", "54.4"
   "175", "``rx2_tdata[43]``", "input", "M4", "237.900", "54.5"
   "176", "``rx2_tdata[42]``", "input", "M4", "237.996", "54.5"
   "177", "``rx2_tdata[41]``", "input", "M4", "238.092", "54.5"
   "178", "``rx2_tdata[40]``", "input", "M4", "238.188", "54.5"
   "179", "``rx2_tdata[39]``", "input", "M4", "238.284", "54.5"
   "180", "``rx2_tdata[38]``", "input", "M4", "238.380", "54.6"
   "181", "``rx2_tdata[37]``", "input", "M4", "238.476", "54.6"
   "182", "``rx2_tdata[36]``", "input", "M4", "238.572", "54.6"
   "183", "``rx2_tdata[35]``", "input", "M4", "238.668", "54.6"
   "184", "``rx2_tdata[34]``", "input", "M4", "238.764", "54.7"
   "185", "``rx2_tdata[33]``", "input", "M4", "238.860", "54.7"
   "186", "``rx2_tdata[32]``", "input", "M4", "238.956", "54.7"
   "187", "``rx2_tdata[31]``", "input", "M4", "239.052", "54.7"
   "188", "``rx2_tdata[30]``", "input", "M4", "239.148", "54.7"
   "189", "``rx2_tdata[29]``", "input", "M4", "239.244", "54.8"
   "190", "``rx2_tdata[28]``", "input", "M4", "239.340", "54.8"
   "191", "``rx2_tdata[27]``", "input", "M4", "239.436", "54.8"
   "192", "``rx2_tdata[26]``", "input", "M4", "239.532", "54.8"
   "193", "``rx2_tdata[25]``", "input", "M4", "239.628", "54.9"
   "194", "``rx2_tdata[24]``", "input", "M4", "239.724", "54.9"
   "195", "``rx2_tdata[23]``", "input", "M4", "239.820", "54.9"
   "196", "``rx2_tdata[22]``", "input", "M4", "239.916", "54.9"
   "197", "``rx2_tdata[21]``", "input", "M4", "240.012", "54.9"
   "198", "``rx2_tdata[20]``", "input", "M4", "240.108", "55.0"
   "199", "``rx2_tdata[19]``", "input", "M4", "240.204", "55.0"
   "200", "``rx2_tdata[18]``", "input", "M4", "240.300", "55.0"
   "201", "``rx2_tdata[17]``", "input", "M4", "240.396", "55.0"
   "202", "``rx2_tdata[16]``", "input", "M4", "240.492", "55.1"
   "203", "``rx2_tdata[15]``", "input", "M4", "240.588", "55.1"
   "204", "``rx2_tdata[14]``", "input", "M4", "240.684", "55.1"
   "205", "``rx2_tdata[13]``", "input", "M4", "240.780", "55.1"
   "206", "``rx2_tdata[12]``", "input", "M4", "240.876", "55.1"
   "207", "``rx2_tdata[11]``", "input", "M4", "240.972", "55.2"
   "208", "``rx2_tdata[10]``", "input", "M4", "241.068", "55.2"
   "209", "``rx2_tdata[9]``", "input", "M4", "241.164", "55.2"
   "210", "``rx2_tdata[8]``", "input", "M4", "241.260", "55.2"
   "211", "``rx2_tdata[7]``", "input", "M4", "241.356", "55.2"
   "212", "``rx2_tdata[6]``", "input", "M4", "241.452", "55.3"
   "213", "``rx2_tdata[5]``", "input", "M4", "241.548", "55.3"
   "214", "``rx2_tdata[4]``", "input", "M4", "241.644", "55.3"
   "215", "``rx2_tdata[3]``", "input", "M4", "241.740", "55.3"
   "216", "``rx2_tdata[2]``", "input", "M4", "241.836", "55.4"
   "217", "``rx2_tdata[1]``", "input", "M4", "241.932", "55.4"
   "218", "``rx2_tdata[0]``", "input", "M4", "242.028", "55.4"
   "219", "``rx2_tkeep[7]``", "input", "M4", "242.124", "55.4"
   "220", "``rx2_tkeep[6]``", "input", "M4", "242.220", "55.4"
   "221", "``rx2_tkeep[5]``", "input", "M4", "242.316", "55.5"
   "222", "``rx2_tkeep[4]``", "input", "M4", "242.412", "55.5"
   "223", "``rx2_tkeep[3]``", "input", "M4", "242.508", "55.5"
   "224", "``rx2_tkeep[2]``", "input", "M4", "242.604", "55.5"
   "225", "``rx2_tkeep[1]``", "input", "M4", "242.700", "55.6"
   "226", "``rx2_tkeep[0]``", "input", "M4", "242.796", "55.6"
   "227", "``rx2_tlast``", "input", "M4", "242.892", "55.6"
   "228", "``rx2_tvalid``", "input", "M4", "242.988", "55.6"
   "229", "``rx2_tready``", "output", "M4", "243.084", "55.6"
   "230", "``rx3_tdata[63]``", "input", "M4", "332.076", "76.0"
   "231", "``rx3_tdata[62]``", "input", "M4", "332.172", "76.0"
   "232", "``rx3_tdata[61]``", "input", "M4", "332.268", "76.1"
   "233", "``rx3_tdata[60]``", "input", "M4", "332.364", "76.1"
   "234", "``rx3_tdata[59]``", "input", "M4", "332.460", "76.1"
   "235", "``rx3_tdata[58]``", "input", "M4", "332.556", "76.1"
   "236", "``rx3_tdata[57]``", "input", "M4", "332.652", "76.1"
   "237", "``rx3_tdata[56]``", "input", "M4", "332.748", "76.2"
   "238", "``rx3_tdata[55]``", "input", "M4", "332.844", "76.2"
   "239", "``rx3_tdata[54]``", "input", "M4", "332.940", "76.2"
   "240", "``rx3_tdata[53]``", "input", "M4", "333.036", "76.2"
   "241", "``rx3_tdata[52]``", "input", "M4", "333.132", "76.3"
   "242", "``rx3_tdata[51]``", "input", "M4", "333.228", "76.3"
   "243", "``rx3_tdata[50]``", "input", "M4", "333.324", "76.3"
   "244", "``rx3_tdata[49]``", "input", "M4", "333.420", "76.3"
   "245", "``rx3_tdata[48]``", "input", "M4", "333.516", "76.3"
   "246", "``rx3_tdata[47]``", "input", "M4", "333.612", "76.4"
   "247", "``rx3_tdata[46]``", "input", "M4", "333.708", "76.4"
   "248", "``rx3_tdata[45]``", "input", "M4", "333.804", "76.4"
   "249", "``rx3_tdata[44]``", "input", "M4", "333.900", "76.4"
   "250", "``rx3_tdata[43]``", "input", "M4", "333.996", "76.5"
   "251", "``rx3_tdata[42]``", "input", "M4", "334.092", "76.5"
   "252", "``rx3_tdata[41]``", "input", "M4", "334.188", "76.5"
   "253", "``rx3_tdata[40]``", "input", "M4", "334.284", "76.5"
   "254", "``rx3_tdata[39]``", "input", "M4", "334.380", "76.5"
   "255", "``rx3_tdata[38]``", "input", "M4", "334.476", "76.6"
   "256", "``rx3_tdata[37]``", "input", "M4", "334.572", "76.6"
   "257", "``rx3_tdata[36]``", "input", "M4", "334.668", "76.6"
   "258", "``rx3_tdata[35]``", "input", "M4", "334.764", "76.6"
   "259", "``rx3_tdata[34]``", "input", "M4", "334.860", "76.7"
   "260", "``rx3_tdata[33]``", "input", "M4", "334.956", "76.7"
   "261", "``rx3_tdata[32]``", "input", "M4", "335.052", "76.7"
   "262", "``rx3_tdata[31]``", "input", "M4", "335.148", "76.7"
   "263", "``rx3_tdata[30]``", "input", "M4", "335.244", "76.7"
   "264", "``rx3_tdata[29]``", "input", "M4", "335.340", "76.8"
   "265", "``rx3_tdata[28]``", "input", "M4", "335.436", "76.8"
   "266", "``rx3_tdata[27]``", "input", "M4", "335.532", "76.8"
   "267", "``rx3_tdata[26]``", "input", "M4", "335.628", "76.8"
   "268", "``rx3_tdata[25]``", "input", "M4", "335.724", "76.8"
   "269", "``rx3_tdata[24]``", "input", "M4", "335.820", "76.9"
   "270", "``rx3_tdata[23]``", "input", "M4", "335.916", "76.9"
   "271", "``rx3_tdata[22]``", "input", "M4", "336.012", "76.9"
   "272", "``rx3_tdata[21]``", "input", "M4", "336.108", "76.9"
   "273", "``rx3_tdata[20]``", "input", "M4", "336.204", "77.0"
   "274", "``rx3_tdata[19]``", "input", "M4", "336.300", "77.0"
   "275", "``rx3_tdata[18]``", "input", "M4", "336.396", "77.0"
   "276", "``rx3_tdata[17]``", "input", "M4", "336.492", "77.0"
   "277", "``rx3_tdata[16]``", "input", "M4", "336.588", "77.0"
   "278", "``rx3_tdata[15]``", "input", "M4", "336.684", "77.1"
   "279", "``rx3_tdata[14]``", "input", "M4", "336.780", "77.1"
   "280", "``rx3_tdata[13]``", "input", "M4", "336.876", "77.1"
   "281", "``rx3_tdata[12]``", "input", "M4", "336.972", "77.1"
   "282", "``rx3_tdata[11]``", "input", "M4", "337.068", "77.2"
   "283", "``rx3_tdata[10]``", "input", "M4", "337.164", "77.2"
   "284", "``rx3_tdata[9]``", "input", "M4", "337.260", "77.2"
   "285", "``rx3_tdata[8]``", "input", "M4", "337.356", "77.2"
   "286", "``rx3_tdata[7]``", "input", "M4", "337.452", "77.2"
   "287", "``rx3_tdata[6]``", "input", "M4", "337.548", "77.3"
   "288", "``rx3_tdata[5]``", "input", "M4", "337.644", "77.3"
   "289", "``rx3_tdata[4]``", "input", "M4", "337.740", "77.3"
   "290", "``rx3_tdata[3]``", "input", "M4", "337.836", "77.3"
   "291", "``rx3_tdata[2]``", "input", "M4", "337.932", "77.4"
   "292", "``rx3_tdata[1]``", "input", "M4", "338.028", "77.4"
   "293", "``rx3_tdata[0]``", "input", "M4", "338.124", "77.4"
   "294", "``rx3_tkeep[7]``", "input", "M4", "338.220", "77.4"
   "295", "``rx3_tkeep[6]``", "input", "M4", "338.316", "77.4"
   "296", "``rx3_tkeep[5]``", "input", "M4", "338.412", "77.5"
   "297", "``rx3_tkeep[4]``", "input", "M4", "338.508", "77.5"
   "298", "``rx3_tkeep[3]``", "input", "M4", "338.604", "77.5"
   "299", "``rx3_tkeep[2]``", "input", "M4", "338.700", "77.5"
   "300", "``rx3_tkeep[1]``", "input", "M4", "338.796", "77.6"
   "301", "``rx3_tkeep[0]``", "input", "M4", "338.892", "77.6"
   "302", "``rx3_tlast``", "input", "M4", "338.988", "77.6"
   "303", "``rx3_tvalid``", "input", "M4", "339.084", "77.6"
   "304", "``rx3_tready``", "output", "M4", "339.180", "77.6"

East edge, 304 pins from the south end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Order", "Pin", "Direction", "Layer", "y (um)", "Edge (%)"

   "1", "``l1_0_tdata[127]``", "output", "M4", "176.460", "40.4"
   "2", "``l1_0_tdata[126]``", "output", "M4", "176.556", "40.4"
   "3", "``l1_0_tdata[125]``", "output", "M4", "176.652", "40.4"
   "4", "``l1_0_tdata[124]``", "output", "M4", "176.748", "40.5"
   "5", "``l1_0_tdata[123]``", "output", "M4", "176.844", "40.5"
   "6", "``l1_0_tdata[122]``", "output", "M4", "176.940", "40.5"
   "7", "``l1_0_tdata[121]``", "output", "M4", "177.036", "40.5"
   "8", "``l1_0_tdata[120]``", "output", "M4", "177.132", "40.5"
   "9", "``l1_0_tdata[119]``", "output", "M4", "177.228", "40.6"
   "10", "``l1_0_tdata[118]``", "output", "M4", "177.324", "40.6"
   "11", "``l1_0_tdata[117]``", "output", "M4", "177.420", "40.6"
   "12", "``l1_0_tdata[116]``", "output", "M4", "177.516", "40.6"
   "13", "``l1_0_tdata[115]``", "output", "M4", "177.612", "40.7"
   "14", "``l1_0_tdata[114]``", "output", "M4", "177.708", "40.7"
   "15", "``l1_0_tdata[113]``", "output", "M4", "177.804", "40.7"
   "16", "``l1_0_tdata[112]``", "output", "M4", "177.900", "40.7"
   "17", "``l1_0_tdata[111]``", "output", "M4", "177.996", "40.7"
   "18", "``l1_0_tdata[110]``", "output", "M4", "178.092", "40.8"
   "19", "``l1_0_tdata[109]``", "output", "M4", "178.188", "40.8"
   "20", "``l1_0_tdata[108]``", "output", "M4", "178.284", "40.8"
   "21", "``l1_0_tdata[107]``", "output", "M4", "178.380", "40.8"
   "22", "``l1_0_tdata[106]``", "output", "M4", "178.476", "40.9"
   "23", "``l1_0_tdata[105]``", "output", "M4", "178.572", "40.9"
   "24", "``l1_0_tdata[104]``", "output", "M4", "178.668", "40.9"
   "25", "``l1_0_tdata[103]``", "output", "M4", "178.764", "40.9"
   "26", "``l1_0_tdata[102]``", "output", "M4", "178.860", "40.9"
   "27", "``l1_0_tdata[101]``", "output", "M4", "178.956", "41.0"
   "28", "``l1_0_tdata[100]``", "output", "M4", "179.052", "41.0"
   "29", "``l1_0_tdata[99]``", "output", "M4", "179.148", "41.0"
   "30", "``l1_0_tdata[98]``", "output", "M4", "179.244", "41.0"
   "31", "``l1_0_tdata[97]``", "output", "M4", "179.340", "41.1"
   "32", "``l1_0_tdata[96]``", "output", "M4", "179.436", "41.1"
   "33", "``l1_0_tdata[95]``", "output", "M4", "179.532", "41.1"
   "34", "``l1_0_tdata[94]``", "output", "M4", "179.628", "41.1"
   "35", "``l1_0_tdata[93]``", "output", "M4", "179.724", "41.1"
   "36", "``l1_0_tdata[92]``", "output", "M4", "179.820", "41.2"
   "37", "``l1_0_tdata[91]``", "output", "M4", "179.916", "41.2"
   "38", "``l1_0_tdata[90]``", "output", "M4", "180.012", "41.2"
   "39", "``l1_0_tdata[89]``", "output", "M4", "180.108", "41.2"
   "40", "``l1_0_tdata[88]``", "output", "M4", "180.204", "41.2"
   "41", "``l1_0_tdata[87]``", "output", "M4", "180.300", "41.3"
   "42", "``l1_0_tdata[86]``", "output", "M4", "180.396", "41.3"
   "43", "``l1_0_tdata[85]``", "output", "M4", "180.492", "41.3"
   "44", "``l1_0_tdata[84]``", "output", "M4", "180.588", "41.3"
   "45", "``l1_0_tdata[83]``", "output", "M4", "180.684", "41.4"
   "46", "``l1_0_tdata[82]``", "output", "M4", "180.780", "41.4"
   "47", "``l1_0_tdata[81]``", "output", "M4", "180.876", "41.4"
   "48", "``l1_0_tdata[80]``", "output", "M4", "180.972", "41.4"
   "49", "``l1_0_tdata[79]``", "output", "M4", "181.068", "41.4"
   "50", "``l1_0_tdata[78]``", "output", "M4", "181.164", "41.5"
   "51", "``l1_0_tdata[77]``", "output", "M4", "181.260", "41.5"
   "52", "``l1_0_tdata[76]``", "output", "M4", "181.356", "41.5"
   "53", "``l1_0_tdata[75]``", "output", "M4", "181.452", "41.5"
   "54", "``l1_0_tdata[74]``", "output", "M4", "181.548", "41.6"
   "55", "``l1_0_tdata[73]``", "output", "M4", "181.644", "41.6"
   "56", "``l1_0_tdata[72]``", "output", "M4", "181.740", "41.6"
   "57", "``l1_0_tdata[71]``", "output", "M4", "181.836", "41.6"
   "58", "``l1_0_tdata[70]``", "output", "M4", "181.932", "41.6"
   "59", "``l1_0_tdata[69]``", "output", "M4", "182.028", "41.7"
   "60", "``l1_0_tdata[68]``", "output", "M4", "182.124", "41.7"
   "61", "``l1_0_tdata[67]``", "output", "M4", "182.220", "41.7"
   "62", "``l1_0_tdata[66]``", "output", "M4", "182.316", "41.7"
   "63", "``l1_0_tdata[65]``", "output", "M4", "182.412", "41.8"
   "64", "``l1_0_tdata[64]``", "output", "M4", "182.508", "41.8"
   "65", "``l1_0_tdata[63]``", "output", "M4", "182.604", "41.8"
   "66", "``l1_0_tdata[62]``", "output", "M4", "182.700", "41.8"
   "67", "``l1_0_tdata[61]``", "output", "M4", "182.796", "41.8"
   "68", "``l1_0_tdata[60]``", "output", "M4", "182.892", "41.9"
   "69", "``l1_0_tdata[59]``", "output", "M4", "182.988", "41.9"
   "70", "``l1_0_tdata[58]``", "output", "M4", "183.084", "41.9"
   "71", "``l1_0_tdata[57]``", "output", "M4", "183.180", "41.9"
   "72", "``l1_0_tdata[56]``", "output", "M4", "183.276", "42.0"
   "73", "``l1_0_tdata[55]``", "output", "M4", "183.372", "42.0"
   "74", "``l1_0_tdata[54]``", "output", "M4", "183.468", "42.0"
   "75", "``l1_0_tdata[53]``", "output", "M4", "183.564", "42.0"
   "76", "``l1_0_tdata[52]``", "output", "M4", "183.660", "42.0"
   "77", "``l1_0_tdata[51]``", "output", "M4", "183.756", "42.1"
   "78", "``l1_0_tdata[50]``", "output", "M4", "183.852", "42.1"
   "79", "``l1_0_tdata[49]``", "output", "M4", "183.948", "42.1"
   "80", "``l1_0_tdata[48]``", "output", "M4", "184.044", "42.1"
   "81", "``l1_0_tdata[47]``", "output", "M4", "184.140", "42.2"
   "82", "``l1_0_tdata[46]``", "output", "M4", "184.236", "42.2"
   "83", "``l1_0_tdata[45]``", "output", "M4", "184.332", "42.2"
   "84", "``l1_0_tdata[44]``", "output", "M4", "184.428", "42.2"
   "85", "``l1_0_tdata[43]``", "output", "M4", "184.524", "42.2"
   "86", "``l1_0_tdata[42]``", "output", "M4", "184.620", "42.3"
   "87", "``l1_0_tdata[41]``", "output", "M4", "184.716", "42.3"
   "88", "``l1_0_tdata[40]``", "output", "M4", "184.812", "42.3"
   "89", "``l1_0_tdata[39]``", "output", "M4", "184.908", "42.3"
   "90", "``l1_0_tdata[38]``", "output", "M4", "185.004", "42.3"
   "91", "``l1_0_tdata[37]``", "output", "M4", "185.100", "42.4"
   "92", "``l1_0_tdata[36]``", "output", "M4", "185.196", "42.4"
   "93", "``l1_0_tdata[35]``", "output", "M4", "185.292", "42.4"
   "94", "``l1_0_tdata[34]``", "output", "M4", "185.388", "42.4"
   "95", "``l1_0_tdata[33]``", "output", "M4", "185.484", "42.5"
   "96", "``l1_0_tdata[32]``", "output", "M4", "185.580", "42.5"
   "97", "``l1_0_tdata[31]``", "output", "M4", "185.676", "42.5"
   "98", "``l1_0_tdata[30]``", "output", "M4", "185.772", "42.5"
   "99", "``l1_0_tdata[29]``", "output", "M4", "185.868", "42.5"
   "100", "``l1_0_tdata[28]``", "output", "M4", "185.964", "42.6"
   "101", "``l1_0_tdata[27]``", "output", "M4", "186.060", "42.6"
   "102", "``l1_0_tdata[26]``", "output", "M4", "186.156", "42.6"
   "103", "``l1_0_tdata[25]``", "output", "M4", "186.252", "42.6"
   "104", "``l1_0_tdata[24]``", "output", "M4", "186.348", "42.7"
   "105", "``l1_0_tdata[23]``", "output", "M4", "186.444", "42.7"
   "106", "``l1_0_tdata[22]``", "output", "M4", "186.540", "42.7"
   "107", "``l1_0_tdata[21]``", "output", "M4", "186.636", "42.7"
   "108", "``l1_0_tdata[20]``", "output", "M4", "186.732", "42.7"
   "109", "``l1_0_tdata[19]``", "output", "M4", "186.828", "42.8"
   "110", "``l1_0_tdata[18]``", "output", "M4", "186.924", "42.8"
   "111", "``l1_0_tdata[17]``", "output", "M4", "187.020", "42.8"
   "112", "``l1_0_tdata[16]``", "output", "M4", "187.116", "42.8"
   "113", "``l1_0_tdata[15]``", "output", "M4", "187.212", "42.9"
   "114", "``l1_0_tdata[14]``", "output", "M4", "187.308", "42.9"
   "115", "``l1_0_tdata[13]``", "output", "M4", "187.404", "42.9"
   "116", "``l1_0_tdata[12]``", "output", "M4", "187.500", "42.9"
   "117", "``l1_0_tdata[11]``", "output", "M4", "187.596", "42.9"
   "118", "``l1_0_tdata[10]``", "output", "M4", "187.692", "43.0"
   "119", "``l1_0_tdata[9]``", "output", "M4", "187.788", "43.0"
   "120", "``l1_0_tdata[8]``", "output", "M4", "187.884", "43.0"
   "121", "``l1_0_tdata[7]``", "output", "M4", "187.980", "43.0"
   "122", "``l1_0_tdata[6]``", "output", "M4", "188.076", "43.1"
   "123", "``l1_0_tdata[5]``", "output", "M4", "188.172", "43.1"
   "124", "``l1_0_tdata[4]``", "output", "M4", "188.268", "43.1"
   "125", "``l1_0_tdata[3]``", "output", "M4", "188.364", "43.1"
   "126", "``l1_0_tdata[2]``", "output", "M4", "188.460", "43.1"
   "127", "``l1_0_tdata[1]``", "output", "M4", "188.556", "43.2"
   "128", "``l1_0_tdata[0]``", "output", "M4", "188.652", "43.2"
   "129", "``l1_0_tuser[19]``", "output", "M4", "188.748", "43.2"
   "130", "``l1_0_tuser[18]``", "output", "M4", "188.844", "43.2"
   "131", "``l1_0_tuser[17]``", "output", "M4", "188.940", "43.2"
   "132", "``l1_0_tuser[16]``", "output", "M4", "189.036", "43.3"
   "133", "``l1_0_tuser[15]``", "output", "M4", "189.132", "43.3"
   "134", "``l1_0_tuser[14]``", "output", "M4", "189.228", "43.3"
   "135", "``l1_0_tuser[13]``", "output", "M4", "189.324", "43.3"
   "136", "``l1_0_tuser[12]``", "output", "M4", "189.420", "43.4"
   "137", "``l1_0_tuser[11]``", "output", "M4", "189.516", "43.4"
   "138", "``l1_0_tuser[10]``", "output", "M4", "189.612", "43.4"
   "139", "``l1_0_tuser[9]``", "output", "M4", "189.708", "43.4"
   "140", "``l1_0_tuser[8]``", "output", "M4", "189.804", "43.4"
   "141", "``l1_0_tuser[7]``", "output", "M4", "189.900", "43.5"
   "142", "``l1_0_tuser[6]``", "output", "M4", "189.996", "43.5"
   "143", "``l1_0_tuser[5]``", "output", "M4", "190.092", "43.5"
   "144", "``l1_0_tuser[4]``", "output", "M4", "190.188", "43.5"
   "145", "``l1_0_tuser[3]``", "output", "M4", "190.284", "43.6"
   "146", "``l1_0_tuser[2]``", "output", "M4", "190.380", "43.6"
   "147", "``l1_0_tuser[1]``", "output", "M4", "190.476", "43.6"
   "148", "``l1_0_tuser[0]``", "output", "M4", "190.572", "43.6"
   "149", "``l1_0_tlast``", "output", "M4", "190.668", "43.6"
   "150", "``l1_0_tvalid``", "output", "M4", "190.764", "43.7"
   "151", "``l1_0_tready``", "input", "M4", "190.860", "43.7"
   "152", "``clk_l1``", "input", "M4", "227.052", "52.0"
   "153", "``rst_l1_n``", "input", "M4", "227.148", "52.0"
   "154", "``l1_1_tdata[127]``", "output", "M4", "238.092", "54.5"
   "155", "``l1_1_tdata[126]``", "output", "M4", "238.188", "54.5"
   "156", "``l1_1_tdata[125]``", "output", "M4", "238.284", "54.5"
   "157", "``l1_1_tdata[124]``", "output", "M4", "238.380", "54.6"
   "158", "``l1_1_tdata[123]``", "output", "M4", "238.476", "54.6"
   "159", "``l1_1_tdata[122]``", "output", "M4", "238.572", "54.6"
   "160", "``l1_1_tdata[121]``", "output", "M4", "238.668", "54.6"
   "161", "``l1_1_tdata[120]``", "output", "M4", "238.764", "54.7"
   "162", "``l1_1_tdata[119]``", "output", "M4", "238.860", "54.7"
   "163", "``l1_1_tdata[118]``", "output", "M4", "238.956", "54.7"
   "164", "``l1_1_tdata[117]``", "output", "M4", "239.052", "54.7"
   "165", "``l1_1_tdata[116]``", "output", "M4", "239.148", "54.7"
   "166", "``l1_1_tdata[115]``", "output", "M4", "239.244", "54.8"
   "167", "``l1_1_tdata[114]``", "output", "M4", "239.340", "54.8"
   "168", "``l1_1_tdata[113]``", "output", "M4", "239.436", "54.8"
   "169", "``l1_1_tdata[112]``", "output", "M4", "239.532", "54.8"
   "170", "``l1_1_tdata[111]``", "output", "M4", "239.628", "54.9"
   "171", "``l1_1_tdata[110]``", "output", "M4", "239.724", "54.9"
   "172", "``l1_1_tdata[109]``", "output", "M4", "239.820", "54.9"
   "173", "``l1_1_tdata[108]``", "output", "M4", "239.916", "54.9"
   "174", "``l1_1_tdata[107]``", "output", "M4", "240.012", "54.9"
   "175", "``l1_1_tdata[106]``", "output", "M4", "240.108", "55.0"
   "176", "``l1_1_tdata[105]``", "output", "M4", "240.204", "55.0"
   "177", "``l1_1_tdata[104]``", "output", "M4", "240.300", "55.0"
   "178", "``l1_1_tdata[103]``", "output", "M4", "240.396", "55.0"
   "179", "``l1_1_tdata[102]``", "output", "M4", "240.492", "55.1"
   "180", "``l1_1_tdata[101]``", "output", "M4", "240.588", "55.1"
   "181", "``l1_1_tdata[100]``", "output", "M4", "240.684", "55.1"
   "182", "``l1_1_tdata[99]``", "output", "M4", "240.780", "55.1"
   "183", "``l1_1_tdata[98]``", "output", "M4", "240.876", "55.1"
   "184", "``l1_1_tdata[97]``", "output", "M4", "240.972", "55.2"
   "185", "``l1_1_tdata[96]``", "output", "M4", "241.068", "55.2"
   "186", "``l1_1_tdata[95]``", "output", "M4", "241.164", "55.2"
   "187", "``l1_1_tdata[94]``", "output", "M4", "241.260", "55.2"
   "188", "``l1_1_tdata[93]``", "output", "M4", "241.356", "55.2"
   "189", "``l1_1_tdata[92]``", "output", "M4", "241.452", "55.3"
   "190", "``l1_1_tdata[91]``", "output", "M4", "241.548", "55.3"
   "191", "``l1_1_tdata[90]``", "output", "M4", "241.644", "55.3"
   "192", "``l1_1_tdata[89]``", "output", "M4", "241.740", "55.3"
   "193", "``l1_1_tdata[88]``", "output", "M4", "241.836", "55.4"
   "194", "``l1_1_tdata[87]``", "output", "M4", "241.932", "55.4"
   "195", "``l1_1_tdata[86]``", "output", "M4", "242.028", "55.4"
   "196", "``l1_1_tdata[85]``", "output", "M4", "242.124", "55.4"
   "197", "``l1_1_tdata[84]``", "output", "M4", "242.220", "55.4"
   "198", "``l1_1_tdata[83]``", "output", "M4", "242.316", "55.5"
   "199", "``l1_1_tdata[82]``", "output", "M4", "242.412", "55.5"
   "200", "``l1_1_tdata[81]``", "output", "M4", "242.508", "55.5"
   "201", "``l1_1_tdata[80]``", "output", "M4", "242.604", "55.5"
   "202", "``l1_1_tdata[79]``", "output", "M4", "242.700", "55.6"
   "203", "``l1_1_tdata[78]``", "output", "M4", "242.796", "55.6"
   "204", "``l1_1_tdata[77]``", "output", "M4", "242.892", "55.6"
   "205", "``l1_1_tdata[76]``", "output", "M4", "242.988", "55.6"
   "206", "``l1_1_tdata[75]``", "output", "M4", "243.084", "55.6"
   "207", "``l1_1_tdata[74]``", "output", "M4", "243.180", "55.7"
   "208", "``l1_1_tdata[73]``", "output", "M4", "243.276", "55.7"
   "209", "``l1_1_tdata[72]``", "output", "M4", "243.372", "55.7"
   "210", "``l1_1_tdata[71]``", "output", "M4", "243.468", "55.7"
   "211", "``l1_1_tdata[70]``", "output", "M4", "243.564", "55.8"
   "212", "``l1_1_tdata[69]``", "output", "M4", "243.660", "55.8"
   "213", "``l1_1_tdata[68]``", "output", "M4", "243.756", "55.8"
   "214", "``l1_1_tdata[67]``", "output", "M4", "243.852", "55.8"
   "215", "``l1_1_tdata[66]``", "output", "M4", "243.948", "55.8"
   "216", "``l1_1_tdata[65]``", "output", "M4", "244.044", "55.9"
   "217", "``l1_1_tdata[64]``", "output", "M4", "244.140", "55.9"
   "218", "``l1_1_tdata[63]``", "output", "M4", "244.236", "55.9"
   "219", "``l1_1_tdata[62]``", "output", "M4", "244.332", "55.9"
   "220", "``l1_1_tdata[61]``", "output", "M4", "244.428", "56.0"
   "221", "``l1_1_tdata[60]``", "output", "M4", "244.524", "56.0"
   "222", "``l1_1_tdata[59]``", "output", "M4", "244.620", "56.0"
   "223", "``l1_1_tdata[58]``", "output", "M4", "244.716", "56.0"
   "224", "``l1_1_tdata[57]``", "output", "M4", "244.812", "56.0"
   "225", "``l1_1_tdata[56]``", "output", "M4", "244.908", "56.1"
   "226", "``l1_1_tdata[55]``", "output", "M4", "245.004", "56.1"
   "227", "``l1_1_tdata[54]``", "output", "M4", "245.100", "56.1"
   "228", "``l1_1_tdata[53]``", "output", "M4", "245.196", "56.1"
   "229", "``l1_1_tdata[52]``", "output", "M4", "245.292", "56.1"
   "230", "``l1_1_tdata[51]``", "output", "M4", "245.388", "56.2"
   "231", "``l1_1_tdata[50]``", "output", "M4", "245.484", "56.2"
   "232", "``l1_1_tdata[49]``", "output", "M4", "245.580", "56.2"
   "233", "``l1_1_tdata[48]``", "output", "M4", "245.676", "56.2"
   "234", "``l1_1_tdata[47]``", "output", "M4", "245.772", "56.3"
   "235", "``l1_1_tdata[46]``", "output", "M4", "245.868", "56.3"
   "236", "``l1_1_tdata[45]``", "output", "M4", "245.964", "56.3"
   "237", "``l1_1_tdata[44]``", "output", "M4", "246.060", "56.3"
   "238", "``l1_1_tdata[43]``", "output", "M4", "246.156", "56.3"
   "239", "``l1_1_tdata[42]``", "output", "M4", "246.252", "56.4"
   "240", "``l1_1_tdata[41]``", "output", "M4", "246.348", "56.4"
   "241", "``l1_1_tdata[40]``", "output", "M4", "246.444", "56.4"
   "242", "``l1_1_tdata[39]``", "output", "M4", "246.540", "56.4"
   "243", "``l1_1_tdata[38]``", "output", "M4", "246.636", "56.5"
   "244", "``l1_1_tdata[37]``", "output", "M4", "246.732", "56.5"
   "245", "``l1_1_tdata[36]``", "output", "M4", "246.828", "56.5"
   "246", "``l1_1_tdata[35]``", "output", "M4", "246.924", "56.5"
   "247", "``l1_1_tdata[34]``", "output", "M4", "247.020", "56.5"
   "248", "``l1_1_tdata[33]``", "output", "M4", "247.116", "56.6"
   "249", "``l1_1_tdata[32]``", "output", "M4", "247.212", "56.6"
   "250", "``l1_1_tdata[31]``", "output", "M4", "247.308", "56.6"
   "251", "``l1_1_tdata[30]``", "output", "M4", "247.404", "56.6"
   "252", "``l1_1_tdata[29]``", "output", "M4", "247.500", "56.7"
   "253", "``l1_1_tdata[28]``", "output", "M4", "247.596", "56.7"
   "254", "``l1_1_tdata[27]``", "output", "M4", "247.692", "56.7"
   "255", "``l1_1_tdata[26]``", "output", "M4", "247.788", "56.7"
   "256", "``l1_1_tdata[25]``", "output", "M4", "247.884", "56.7"
   "257", "``l1_1_tdata[24]``", "output", "M4", "247.980", "56.8"
   "258", "``l1_1_tdata[23]``", "output", "M4", "248.076", "56.8"
   "259", "``l1_1_tdata[22]``", "output", "M4", "248.172", "56.8"
   "260", "``l1_1_tdata[21]``", "output", "M4", "248.268", "56.8"
   "261", "``l1_1_tdata[20]``", "output", "M4", "248.364", "56.9"
   "262", "``l1_1_tdata[19]``", "output", "M4", "248.460", "56.9"
   "263", "``l1_1_tdata[18]``", "output", "M4", "248.556", "56.9"
   "264", "``l1_1_tdata[17]``", "output", "M4", "248.652", "56.9"
   "265", "``l1_1_tdata[16]``", "output", "M4", "248.748", "56.9"
   "266", "``l1_1_tdata[15]``", "output", "M4", "248.844", "57.0"
   "267", "``l1_1_tdata[14]``", "output", "M4", "248.940", "57.0"
   "268", "``l1_1_tdata[13]``", "output", "M4", "249.036", "57.0"
   "269", "``l1_1_tdata[12]``", "output", "M4", "249.132", "57.0"
   "270", "``l1_1_tdata[11]``", "output", "M4", "249.228", "57.0"
   "271", "``l1_1_tdata[10]``", "output", "M4", "249.324", "57.1"
   "272", "``l1_1_tdata[9]``", "output", "M4", "249.420", "57.1"
   "273", "``l1_1_tdata[8]``", "output", "M4", "249.516", "57.1"
   "274", "``l1_1_tdata[7]``", "output", "M4", "249.612", "57.1"
   "275", "``l1_1_tdata[6]``", "output", "M4", "249.708", "57.2"
   "276", "``l1_1_tdata[5]``", "output", "M4", "249.804", "57.2"
   "277", "``l1_1_tdata[4]``", "output", "M4", "249.900", "57.2"
   "278", "``l1_1_tdata[3]``", "output", "M4", "249.996", "57.2"
   "279", "``l1_1_tdata[2]``", "output", "M4", "250.092", "57.2"
   "280", "``l1_1_tdata[1]``", "output", "M4", "250.188", "57.3"
   "281", "``l1_1_tdata[0]``", "output", "M4", "250.284", "57.3"
   "282", "``l1_1_tuser[19]``", "output", "M4", "250.380", "57.3"
   "283", "``l1_1_tuser[18]``", "output", "M4", "250.476", "57.3"
   "284", "``l1_1_tuser[17]``", "output", "M4", "250.572", "57.4"
   "285", "``l1_1_tuser[16]``", "output", "M4", "250.668", "57.4"
   "286", "``l1_1_tuser[15]``", "output", "M4", "250.764", "57.4"
   "287", "``l1_1_tuser[14]``", "output", "M4", "250.860", "57.4"
   "288", "``l1_1_tuser[13]``", "output", "M4", "250.956", "57.4"
   "289", "``l1_1_tuser[12]``", "output", "M4", "251.052", "57.5"
   "290", "``l1_1_tuser[11]``", "output", "M4", "251.148", "57.5"
   "291", "``l1_1_tuser[10]``", "output", "M4", "251.244", "57.5"
   "292", "``l1_1_tuser[9]``", "output", "M4", "251.340", "57.5"
   "293", "``l1_1_tuser[8]``", "output", "M4", "251.436", "57.6"
   "294", "``l1_1_tuser[7]``", "output", "M4", "251.532", "57.6"
   "295", "``l1_1_tuser[6]``", "output", "M4", "251.628", "57.6"
   "296", "``l1_1_tuser[5]``", "output", "M4", "251.724", "57.6"
   "297", "``l1_1_tuser[4]``", "output", "M4", "251.820", "57.6"
   "298", "``l1_1_tuser[3]``", "output", "M4", "251.916", "57.7"
   "299", "``l1_1_tuser[2]``", "output", "M4", "252.012", "57.7"
   "300", "``l1_1_tuser[1]``", "output", "M4", "252.108", "57.7"
   "301", "``l1_1_tuser[0]``", "output", "M4", "252.204", "57.7"
   "302", "``l1_1_tlast``", "output", "M4", "252.300", "57.8"
   "303", "``l1_1_tvalid``", "output", "M4", "252.396", "57.8"
   "304", "``l1_1_tready``", "input", "M4", "252.492", "57.8"

North edge, 117 pins in 4 groups from the west end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Group", "Pins", "Order", "x (um)", "Edge (%)", "Ports"

   "``clk_cfg_out``", "1", "1", "2.796", "1.0", "``clk_cfg_out``"
   "``rst_cfg_n``", "1", "2", "2.892", "1.1", "``rst_cfg_n``"
   "``cfg_``", "106", "3 to 108", "16.428 to 26.508", "6.0 to 9.7", "``cfg_arready``, ``cfg_arvalid``, ``cfg_awready``, ``cfg_awvalid``, ``cfg_bready``, ``cfg_bvalid``, ``cfg_rready``, ``cfg_rvalid``, ``cfg_wready``, ``cfg_wvalid``, ``cfg_araddr``, ``cfg_awaddr``, ``cfg_bresp``, ``cfg_rdata``, ``cfg_rresp``, ``cfg_wdata``, ``cfg_wstrb``"
   "``sym_``", "9", "109 to 117", "190.284 to 191.052", "69.7 to 70.0", "``sym_strobe``, ``sym_slot``"

South edge, 68 pins in 5 groups from the west end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Group", "Pins", "Order", "x (um)", "Edge (%)", "Ports"

   "``clk_scan``", "1", "1", "5.484", "2.0", "``clk_scan``"
   "``test_mode``", "1", "2", "5.580", "2.0", "``test_mode``"
   "``scan_en``", "1", "3", "5.676", "2.1", "``scan_en``"
   "``occ_trigger``", "1", "4", "5.772", "2.1", "``occ_trigger``"
   "``scan_``", "64", "5 to 68", "256.044 to 262.092", "93.8 to 96.0", "``scan_in``, ``scan_out``"
