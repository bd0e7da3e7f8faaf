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
   "76", "``rx1_tdata[63]``", "input", "M4", "109.260", "25.0"
   "77", "``rx1_tdata[62]``", "input", "M4", "109.356", "25.0"
   "78", "``rx1_tdata[61]``", "input", "M4", "109.452", "25.1"
   "79", "``rx1_tdata[60]``", "input", "M4", "109.548", "25.1"
   "80", "``rx1_tdata[59]``", "input", "M4", "109.644", "25.1"
   "81", "``rx1_tdata[58]``", "input", "M4", "109.740", "25.1"
   "82", "``rx1_tdata[57]``", "input", "M4", "109.836", "25.1"
   "83", "``rx1_tdata[56]``", "input", "M4", "109.932", "25.2"
   "84", "``rx1_tdata[55]``", "input", "M4", "110.028", "25.2"
   "85", "``rx1_tdata[54]``", "input", "M4", "110.124", "25.2"
   "86", "``rx1_tdata[53]``", "input", "M4", "110.220", "25.2"
   "87", "``rx1_tdata[52]``", "input", "M4", "110.316", "25.3"
   "88", "``rx1_tdata[51]``", "input", "M4", "110.412", "25.3"
   "89", "``rx1_tdata[50]``", "input", "M4", "110.508", "25.3"
   "90", "``rx1_tdata[49]``", "input", "M4", "110.604", "25.3"
   "91", "``rx1_tdata[48]``", "input", "M4", "110.700", "25.3"
   "92", "``rx1_tdata[47]``", "input", "M4", "110.796", "25.4"
   "93", "``rx1_tdata[46]``", "input", "M4", "110.892", "25.4"
   "94", "``rx1_tdata[45]``", "input", "M4", "110.988", "25.4"
   "95", "``rx1_tdata[44]``", "input", "M4", "111.084", "25.4"
   "96", "``rx1_tdata[43]``", "input", "M4", "111.180", "25.4"
   "97", "``rx1_tdata[42]``", "input", "M4", "111.276", "25.5"
   "98", "``rx1_tdata[41]``", "input", "M4", "111.372", "25.5"
   "99", "``rx1_tdata[40]``", "input", "M4", "111.468", "25.5"
   "100", "``rx1_tdata[39]``", "input", "M4", "111.564", "25.5"
   "101", "``rx1_tdata[38]``", "input", "M4", "111.660", "25.6"
   "102", "``rx1_tdata[37]``", "input", "M4", "111.756", "25.6"
   "103", "``rx1_tdata[36]``", "input", "M4", "111.852", "25.6"
   "104", "``rx1_tdata[35]``", "input", "M4", "111.948", "25.6"
   "105", "``rx1_tdata[34]``", "input", "M4", "112.044", "25.6"
   "106", "``rx1_tdata[33]``", "input", "M4", "112.140", "25.7"
   "107", "``rx1_tdata[32]``", "input", "M4", "112.236", "25.7"
   "108", "``rx1_tdata[31]``", "input", "M4", "112.332", "25.7"
   "109", "``rx1_tdata[30]``", "input", "M4", "112.428", "25.7"
   "110", "``rx1_tdata[29]``", "input", "M4", "112.524", "25.8"
   "111", "``rx1_tdata[28]``", "input", "M4", "112.620", "25.8"
   "112", "``rx1_tdata[27]``", "input", "M4", "112.716", "25.8"
   "113", "``rx1_tdata[26]``", "input", "M4", "112.812", "25.8"
   "114", "``rx1_tdata[25]``", "input", "M4", "112.908", "25.8"
   "115", "``rx1_tdata[24]``", "input", "M4", "113.004", "25.9"
   "116", "``rx1_tdata[23]``", "input", "M4", "113.100", "25.9"
   "117", "``rx1_tdata[22]``", "input", "M4", "113.196", "25.9"
   "118", "``rx1_tdata[21]``", "input", "M4", "113.292", "25.9"
   "119", "``rx1_tdata[20]``", "input", "M4", "113.388", "26.0"
   "120", "``rx1_tdata[19]``", "input", "M4", "113.484", "26.0"
   "121", "``rx1_tdata[18]``", "input", "M4", "113.580", "26.0"
   "122", "``rx1_tdata[17]``", "input", "M4", "113.676", "26.0"
   "123", "``rx1_tdata[16]``", "input", "M4", "113.772", "26.0"
   "124", "``rx1_tdata[15]``", "input", "M4", "113.868", "26.1"
   "125", "``rx1_tdata[14]``", "input", "M4", "113.964", "26.1"
   "126", "``rx1_tdata[13]``", "input", "M4", "114.060", "26.1"
   "127", "``rx1_tdata[12]``", "input", "M4", "114.156", "26.1"
   "128", "``rx1_tdata[11]``", "input", "M4", "114.252", "26.2"
   "129", "``rx1_tdata[10]``", "input", "M4", "114.348", "26.2"
   "130", "``rx1_tdata[9]``", "input", "M4", "114.444", "26.2"
   "131", "``rx1_tdata[8]``", "input", "M4", "114.540", "26.2"
   "132", "``rx1_tdata[7]``", "input", "M4", "114.636", "26.2"
   "133", "``rx1_tdata[6]``", "input", "M4", "114.732", "26.3"
   "134", "``rx1_tdata[5]``", "input", "M4", "114.828", "26.3"
   "135", "``rx1_tdata[4]``", "input", "M4", "114.924", "26.3"
   "136", "``rx1_tdata[3]``", "input", "M4", "115.020", "26.3"
   "137", "``rx1_tdata[2]``", "input", "M4", "115.116", "26.4"
   "138", "``rx1_tdata[1]``", "input", "M4", "115.212", "26.4"
   "139", "``rx1_tdata[0]``", "input", "M4", "115.308", "26.4"
   "140", "``rx1_tkeep[7]``", "input", "M4", "115.404", "26.4"
   "141", "``rx1_tkeep[6]``", "input", "M4", "115.500", "26.4"
   "142", "``rx1_tkeep[5]``", "input", "M4", "115.596", "26.5"
   "143", "``rx1_tkeep[4]``", "input", "M4", "115.692", "26.5"
   "144", "``rx1_tkeep[3]``", "input", "M4", "115.788", "26.5"
   "145", "``rx1_tkeep[2]``", "input", "M4", "115.884", "26.5"
   "146", "``rx1_tkeep[1]``", "input", "M4", "115.980", "26.5"
   "147", "``rx1_tkeep[0]``", "input", "M4", "116.076", "26.6"
   "148", "``rx1_tlast``", "input", "M4", "116.172", "26.6"
   "149", "``rx1_tvalid``", "input", "M4", "116.268", "26.6"
   "150", "``rx1_tready``", "output", "M4", "116.364", "26.6"
   "151", "``clk_mac``", "input", "M4", "205.356", "47.0"
   "152", "``rst_mac_n``", "input", "M4", "205.452", "47.0"
   "153", "``clk_core``", "input", "M4", "205.548", "47.1"
   "154", "``rst_core_n``", "input", "M4", "205.644", "47.1"
   "155", "``rx2_tdata[63]``", "input", "M4", "309.132", "70.8"
   "156", "``rx2_tdata[62]``", "input", "M4", "309.228", "70.8"
   "157", "``rx2_tdata[61]``", "input", "M4", "309.324", "70.8"
   "158", "``rx2_tdata[60]``", "input", "M4", "309.420", "70.8"
   "159", "``rx2_tdata[59]``", "input", "M4", "309.516", "70.9"
   "160", "``rx2_tdata[58]``", "input", "M4", "309.612", "70.9"
   "161", "``rx2_tdata[57]``", "input", "M4", "309.708", "70.9"
   "162", "``rx2_tdata[56]``", "input", "M4", "309.804", "70.9"
   "163", "``rx2_tdata[55]``", "input", "M4", "309.900", "70.9"
   "164", "``rx2_tdata[54]``", "input", "M4", "309.996", "71.0"
   "165", "``rx2_tdata[53]``", "input", "M4", "310.092", "71.0"
   "166", "``rx2_tdata[52]``", "input", "M4", "310.188", "71.0"
   "167", "``rx2_tdata[51]``", "input", "M4", "310.284", "71.0"
   "168", "``rx2_tdata[50]``", "input", "M4", "310.380", "71.0"
   "169", "``rx2_tdata[49]``", "input", "M4", "310.476", "71.1"
   "170", "``rx2_tdata[48]``", "input", "M4", "310.572", "71.1"
   "171", "``rx2_tdata[47]``", "input", "M4", "310.668", "71.1"
   "172", "``rx2_tdata[46]``", "input", "M4", "310.764", "71.1"
   "173", "``rx2_tdata[45]``", "input", "M4", "310.860", "71.2"
   "174", "``rx2_tdata[44]``", "input", "M4", "310.956", "71.2"
   "175", "``rx2_tdata[43]``", "input", "M4", "311.052", "71.2"
   "176", "``rx2_tdata[42]``", "input", "M4", "311.148", "71.2"
   "177", "``rx2_tdata[41]``", "input", "M4", "311.244", "71.2"
   "178", "``rx2_tdata[40]``", "input", "M4", "311.340", "71.3"
   "179", "``rx2_tdata[39]``", "input", "M4", "311.436", "71.3"
   "180", "``rx2_tdata[38]``", "input", "M4", "311.532", "71.3"
   "181", "``rx2_tdata[37]``", "input", "M4", "311.628", "71.3"
   "182", "``rx2_tdata[36]``", "input", "M4", "311.724", "71.4"
   "183", "``rx2_tdata[35]``", "input", "M4", "311.820", "71.4"
   "184", "``rx2_tdata[34]``", "input", "M4", "311.916", "71.4"
   "185", "``rx2_tdata[33]``", "input", "M4", "312.012", "71.4"
   "186", "``rx2_tdata[32]``", "input", "M4", "312.108", "71.4"
   "187", "``rx2_tdata[31]``", "input", "M4", "312.204", "71.5"
   "188", "``rx2_tdata[30]``", "input", "M4", "312.300", "71.5"
   "189", "``rx2_tdata[29]``", "input", "M4", "312.396", "71.5"
   "190", "``rx2_tdata[28]``", "input", "M4", "312.492", "71.5"
   "191", "``rx2_tdata[27]``", "input", "M4", "312.588", "71.6"
   "192", "``rx2_tdata[26]``", "input", "M4", "312.684", "71.6"
   "193", "``rx2_tdata[25]``", "input", "M4", "312.780", "71.6"
   "194", "``rx2_tdata[24]``", "input", "M4", "312.876", "71.6"
   "195", "``rx2_tdata[23]``", "input", "M4", "312.972", "71.6"
   "196", "``rx2_tdata[22]``", "input", "M4", "313.068", "71.7"
   "197", "``rx2_tdata[21]``", "input", "M4", "313.164", "71.7"
   "198", "``rx2_tdata[20]``", "input", "M4", "313.260", "71.7"
   "199", "``rx2_tdata[19]``", "input", "M4", "313.356", "71.7"
   "200", "``rx2_tdata[18]``", "input", "M4", "313.452", "71.8"
   "201", "``rx2_tdata[17]``", "input", "M4", "313.548", "71.8"
   "202", "``rx2_tdata[16]``", "input", "M4", "313.644", "71.8"
   "203", "``rx2_tdata[15]``", "input", "M4", "313.740", "71.8"
   "204", "``rx2_tdata[14]``", "input", "M4", "313.836", "71.8"
   "205", "``rx2_tdata[13]``", "input", "M4", "313.932", "71.9"
   "206", "``rx2_tdata[12]``", "input", "M4", "314.028", "71.9"
   "207", "``rx2_tdata[11]``", "input", "M4", "314.124", "71.9"
   "208", "``rx2_tdata[10]``", "input", "M4", "314.220", "71.9"
   "209", "``rx2_tdata[9]``", "input", "M4", "314.316", "71.9"
   "210", "``rx2_tdata[8]``", "input", "M4", "314.412", "72.0"
   "211", "``rx2_tdata[7]``", "input", "M4", "314.508", "72.0"
   "212", "``rx2_tdata[6]``", "input", "M4", "314.604", "72.0"
   "213", "``rx2_tdata[5]``", "input", "M4", "314.700", "72.0"
   "214", "``rx2_tdata[4]``", "input", "M4", "314.796", "72.1"
   "215", "``rx2_tdata[3]``", "input", "M4", "314.892", "72.1"
   "216", "``rx2_tdata[2]``", "input", "M4", "314.988", "72.1"
   "217", "``rx2_tdata[1]``", "input", "M4", "315.084", "72.1"
   "218", "``rx2_tdata[0]``", "input", "M4", "315.180", "72.1"
   "219", "``rx2_tkeep[7]``", "input", "M4", "315.276", "72.2"
   "220", "``rx2_tkeep[6]``", "input", "M4", "315.372", "72.2"
   "221", "``rx2_tkeep[5]``", "input", "M4", "315.468", "72.2"
   "222", "``rx2_tkeep[4]``", "input", "M4", "315.564", "72.2"
   "223", "``rx2_tkeep[3]``", "input", "M4", "315.660", "72.3"
   "224", "``rx2_tkeep[2]``", "input", "M4", "315.756", "72.3"
   "225", "``rx2_tkeep[1]``", "input", "M4", "315.852", "72.3"
   "226", "``rx2_tkeep[0]``", "input", "M4", "315.948", "72.3"
   "227", "``rx2_tlast``", "input", "M4", "316.044", "72.3"
   "228", "``rx2_tvalid``", "input", "M4", "316.140", "72.4"
   "229", "``rx2_tready``", "output", "M4", "316.236", "72.4"
   "230", "``rx3_tdata[63]``", "input", "M4", "352.428", "80.7"
   "231", "``rx3_tdata[62]``", "input", "M4", "352.524", "80.7"
   "232", "``rx3_tdata[61]``", "input", "M4", "352.620", "80.7"
   "233", "``rx3_tdata[60]``", "input", "M4", "352.716", "80.7"
   "234", "``rx3_tdata[59]``", "input", "M4", "352.812", "80.8"
   "235", "``rx3_tdata[58]``", "input", "M4", "352.908", "80.8"
   "236", "``rx3_tdata[57]``", "input", "M4", "353.004", "80.8"
   "237", "``rx3_tdata[56]``", "input", "M4", "353.100", "80.8"
   "238", "``rx3_tdata[55]``", "input", "M4", "353.196", "80.8"
   "239", "``rx3_tdata[54]``", "input", "M4", "353.292", "80.9"
   "240", "``rx3_tdata[53]``", "input", "M4", "353.388", "80.9"
   "241", "``rx3_tdata[52]``", "input", "M4", "353.484", "80.9"
   "242", "``rx3_tdata[51]``", "input", "M4", "353.580", "80.9"
   "243", "``rx3_tdata[50]``", "input", "M4", "353.676", "81.0"
   "244", "``rx3_tdata[49]``", "input", "M4", "353.772", "81.0"
   "245", "``rx3_tdata[48]``", "input", "M4", "353.868", "81.0"
   "246", "``rx3_tdata[47]``", "input", "M4", "353.964", "81.0"
   "247", "``rx3_tdata[46]``", "input", "M4", "354.060", "81.0"
   "248", "``rx3_tdata[45]``", "input", "M4", "354.156", "81.1"
   "249", "``rx3_tdata[44]``", "input", "M4", "354.252", "81.1"
   "250", "``rx3_tdata[43]``", "input", "M4", "354.348", "81.1"
   "251", "``rx3_tdata[42]``", "input", "M4", "354.444", "81.1"
   "252", "``rx3_tdata[41]``", "input", "M4", "354.540", "81.2"
   "253", "``rx3_tdata[40]``", "input", "M4", "354.636", "81.2"
   "254", "``rx3_tdata[39]``", "input", "M4", "354.732", "81.2"
   "255", "``rx3_tdata[38]``", "input", "M4", "354.828", "81.2"
   "256", "``rx3_tdata[37]``", "input", "M4", "354.924", "81.2"
   "257", "``rx3_tdata[36]``", "input", "M4", "355.020", "81.3"
   "258", "``rx3_tdata[35]``", "input", "M4", "355.116", "81.3"
   "259", "``rx3_tdata[34]``", "input", "M4", "355.212", "81.3"
   "260", "``rx3_tdata[33]``", "input", "M4", "355.308", "81.3"
   "261", "``rx3_tdata[32]``", "input", "M4", "355.404", "81.4"
   "262", "``rx3_tdata[31]``", "input", "M4", "355.500", "81.4"
   "263", "``rx3_tdata[30]``", "input", "M4", "355.596", "81.4"
   "264", "``rx3_tdata[29]``", "input", "M4", "355.692", "81.4"
   "265", "``rx3_tdata[28]``", "input", "M4", "355.788", "81.4"
   "266", "``rx3_tdata[27]``", "input", "M4", "355.884", "81.5"
   "267", "``rx3_tdata[26]``", "input", "M4", "355.980", "81.5"
   "268", "``rx3_tdata[25]``", "input", "M4", "356.076", "81.5"
   "269", "``rx3_tdata[24]``", "input", "M4", "356.172", "81.5"
   "270", "``rx3_tdata[23]``", "input", "M4", "356.268", "81.6"
   "271", "``rx3_tdata[22]``", "input", "M4", "356.364", "81.6"
   "272", "``rx3_tdata[21]``", "input", "M4", "356.460", "81.6"
   "273", "``rx3_tdata[20]``", "input", "M4", "356.556", "81.6"
   "274", "``rx3_tdata[19]``", "input", "M4", "356.652", "81.6"
   "275", "``rx3_tdata[18]``", "input", "M4", "356.748", "81.7"
   "276", "``rx3_tdata[17]``", "input", "M4", "356.844", "81.7"
   "277", "``rx3_tdata[16]``", "input", "M4", "356.940", "81.7"
   "278", "``rx3_tdata[15]``", "input", "M4", "357.036", "81.7"
   "279", "``rx3_tdata[14]``", "input", "M4", "357.132", "81.7"
   "280", "``rx3_tdata[13]``", "input", "M4", "357.228", "81.8"
   "281", "``rx3_tdata[12]``", "input", "M4", "357.324", "81.8"
   "282", "``rx3_tdata[11]``", "input", "M4", "357.420", "81.8"
   "283", "``rx3_tdata[10]``", "input", "M4", "357.516", "81.8"
   "284", "``rx3_tdata[9]``", "input", "M4", "357.612", "81.9"
   "285", "``rx3_tdata[8]``", "input", "M4", "357.708", "81.9"
   "286", "``rx3_tdata[7]``", "input", "M4", "357.804", "81.9"
   "287", "``rx3_tdata[6]``", "input", "M4", "357.900", "81.9"
   "288", "``rx3_tdata[5]``", "input", "M4", "357.996", "81.9"
   "289", "``rx3_tdata[4]``", "input", "M4", "358.092", "82.0"
   "290", "``rx3_tdata[3]``", "input", "M4", "358.188", "82.0"
   "291", "``rx3_tdata[2]``", "input", "M4", "358.284", "82.0"
   "292", "``rx3_tdata[1]``", "input", "M4", "358.380", "82.0"
   "293", "``rx3_tdata[0]``", "input", "M4", "358.476", "82.1"
   "294", "``rx3_tkeep[7]``", "input", "M4", "358.572", "82.1"
   "295", "``rx3_tkeep[6]``", "input", "M4", "358.668", "82.1"
   "296", "``rx3_tkeep[5]``", "input", "M4", "358.764", "82.1"
   "297", "``rx3_tkeep[4]``", "input", "M4", "358.860", "82.1"
   "298", "``rx3_tkeep[3]``", "input", "M4", "358.956", "82.2"
   "299", "``rx3_tkeep[2]``", "input", "M4", "359.052", "82.2"
   "300", "``rx3_tkeep[1]``", "input", "M4", "359.148", "82.2"
   "301", "``rx3_tkeep[0]``", "input", "M4", "359.244", "82.2"
   "302", "``rx3_tlast``", "input", "M4", "359.340", "82.3"
   "303", "``rx3_tvalid``", "input", "M4", "359.436", "82.3"
   "304", "``rx3_tready``", "output", "M4", "359.532", "82.3"

East edge, 304 pins from the south end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Order", "Pin", "Direction", "Layer", "y (um)", "Edge (%)"

   "1", "``l1_0_tdata[127]``", "output", "M4", "178.956", "41.0"
   "2", "``l1_0_tdata[126]``", "output", "M4", "179.052", "41.0"
   "3", "``l1_0_tdata[125]``", "output", "M4", "179.148", "41.0"
   "4", "``l1_0_tdata[124]``", "output", "M4", "179.244", "41.0"
   "5", "``l1_0_tdata[123]``", "output", "M4", "179.340", "41.1"
   "6", "``l1_0_tdata[122]``", "output", "M4", "179.436", "41.1"
   "7", "``l1_0_tdata[121]``", "output", "M4", "179.532", "41.1"
   "8", "``l1_0_tdata[120]``", "output", "M4", "179.628", "41.1"
   "9", "``l1_0_tdata[119]``", "output", "M4", "179.724", "41.1"
   "10", "``l1_0_tdata[118]``", "output", "M4", "179.820", "41.2"
   "11", "``l1_0_tdata[117]``", "output", "M4", "179.916", "41.2"
   "12", "``l1_0_tdata[116]``", "output", "M4", "180.012", "41.2"
   "13", "``l1_0_tdata[115]``", "output", "M4", "180.108", "41.2"
   "14", "``l1_0_tdata[114]``", "output", "M4", "180.204", "41.2"
   "15", "``l1_0_tdata[113]``", "output", "M4", "180.300", "41.3"
   "16", "``l1_0_tdata[112]``", "output", "M4", "180.396", "41.3"
   "17", "``l1_0_tdata[111]``", "output", "M4", "180.492", "41.3"
   "18", "``l1_0_tdata[110]``", "output", "M4", "180.588", "41.3"
   "19", "``l1_0_tdata[109]``", "output", "M4", "180.684", "41.4"
   "20", "``l1_0_tdata[108]``", "output", "M4", "180.780", "41.4"
   "21", "``l1_0_tdata[107]``", "output", "M4", "180.876", "41.4"
   "22", "``l1_0_tdata[106]``", "output", "M4", "180.972", "41.4"
   "23", "``l1_0_tdata[105]``", "output", "M4", "181.068", "41.4"
   "24", "``l1_0_tdata[104]``", "output", "M4", "181.164", "41.5"
   "25", "``l1_0_tdata[103]``", "output", "M4", "181.260", "41.5"
   "26", "``l1_0_tdata[102]``", "output", "M4", "181.356", "41.5"
   "27", "``l1_0_tdata[101]``", "output", "M4", "181.452", "41.5"
   "28", "``l1_0_tdata[100]``", "output", "M4", "181.548", "41.6"
   "29", "``l1_0_tdata[99]``", "output", "M4", "181.644", "41.6"
   "30", "``l1_0_tdata[98]``", "output", "M4", "181.740", "41.6"
   "31", "``l1_0_tdata[97]``", "output", "M4", "181.836", "41.6"
   "32", "``l1_0_tdata[96]``", "output", "M4", "181.932", "41.6"
   "33", "``l1_0_tdata[95]``", "output", "M4", "182.028", "41.7"
   "34", "``l1_0_tdata[94]``", "output", "M4", "182.124", "41.7"
   "35", "``l1_0_tdata[93]``", "output", "M4", "182.220", "41.7"
   "36", "``l1_0_tdata[92]``", "output", "M4", "182.316", "41.7"
   "37", "``l1_0_tdata[91]``", "output", "M4", "182.412", "41.8"
   "38", "``l1_0_tdata[90]``", "output", "M4", "182.508", "41.8"
   "39", "``l1_0_tdata[89]``", "output", "M4", "182.604", "41.8"
   "40", "``l1_0_tdata[88]``", "output", "M4", "182.700", "41.8"
   "41", "``l1_0_tdata[87]``", "output", "M4", "182.796", "41.8"
   "42", "``l1_0_tdata[86]``", "output", "M4", "182.892", "41.9"
   "43", "``l1_0_tdata[85]``", "output", "M4", "182.988", "41.9"
   "44", "``l1_0_tdata[84]``", "output", "M4", "183.084", "41.9"
   "45", "``l1_0_tdata[83]``", "output", "M4", "183.180", "41.9"
   "46", "``l1_0_tdata[82]``", "output", "M4", "183.276", "42.0"
   "47", "``l1_0_tdata[81]``", "output", "M4", "183.372", "42.0"
   "48", "``l1_0_tdata[80]``", "output", "M4", "183.468", "42.0"
   "49", "``l1_0_tdata[79]``", "output", "M4", "183.564", "42.0"
   "50", "``l1_0_tdata[78]``", "output", "M4", "183.660", "42.0"
   "51", "``l1_0_tdata[77]``", "output", "M4", "183.756", "42.1"
   "52", "``l1_0_tdata[76]``", "output", "M4", "183.852", "42.1"
   "53", "``l1_0_tdata[75]``", "output", "M4", "183.948", "42.1"
   "54", "``l1_0_tdata[74]``", "output", "M4", "184.044", "42.1"
   "55", "``l1_0_tdata[73]``", "output", "M4", "184.140", "42.2"
   "56", "``l1_0_tdata[72]``", "output", "M4", "184.236", "42.2"
   "57", "``l1_0_tdata[71]``", "output", "M4", "184.332", "42.2"
   "58", "``l1_0_tdata[70]``", "output", "M4", "184.428", "42.2"
   "59", "``l1_0_tdata[69]``", "output", "M4", "184.524", "42.2"
   "60", "``l1_0_tdata[68]``", "output", "M4", "184.620", "42.3"
   "61", "``l1_0_tdata[67]``", "output", "M4", "184.716", "42.3"
   "62", "``l1_0_tdata[66]``", "output", "M4", "184.812", "42.3"
   "63", "``l1_0_tdata[65]``", "output", "M4", "184.908", "42.3"
   "64", "``l1_0_tdata[64]``", "output", "M4", "185.004", "42.3"
   "65", "``l1_0_tdata[63]``", "output", "M4", "185.100", "42.4"
   "66", "``l1_0_tdata[62]``", "output", "M4", "185.196", "42.4"
   "67", "``l1_0_tdata[61]``", "output", "M4", "185.292", "42.4"
   "68", "``l1_0_tdata[60]``", "output", "M4", "185.388", "42.4"
   "69", "``l1_0_tdata[59]``", "output", "M4", "185.484", "42.5"
   "70", "``l1_0_tdata[58]``", "output", "M4", "185.580", "42.5"
   "71", "``l1_0_tdata[57]``", "output", "M4", "185.676", "42.5"
   "72", "``l1_0_tdata[56]``", "output", "M4", "185.772", "42.5"
   "73", "``l1_0_tdata[55]``", "output", "M4", "185.868", "42.5"
   "74", "``l1_0_tdata[54]``", "output", "M4", "185.964", "42.6"
   "75", "``l1_0_tdata[53]``", "output", "M4", "186.060", "42.6"
   "76", "``l1_0_tdata[52]``", "output", "M4", "186.156", "42.6"
   "77", "``l1_0_tdata[51]``", "output", "M4", "186.252", "42.6"
   "78", "``l1_0_tdata[50]``", "output", "M4", "186.348", "42.7"
   "79", "``l1_0_tdata[49]``", "output", "M4", "186.444", "42.7"
   "80", "``l1_0_tdata[48]``", "output", "M4", "186.540", "42.7"
   "81", "``l1_0_tdata[47]``", "output", "M4", "186.636", "42.7"
   "82", "``l1_0_tdata[46]``", "output", "M4", "186.732", "42.7"
   "83", "``l1_0_tdata[45]``", "output", "M4", "186.828", "42.8"
   "84", "``l1_0_tdata[44]``", "output", "M4", "186.924", "42.8"
   "85", "``l1_0_tdata[43]``", "output", "M4", "187.020", "42.8"
   "86", "``l1_0_tdata[42]``", "output", "M4", "187.116", "42.8"
   "87", "``l1_0_tdata[41]``", "output", "M4", "187.212", "42.9"
   "88", "``l1_0_tdata[40]``", "output", "M4", "187.308", "42.9"
   "89", "``l1_0_tdata[39]``", "output", "M4", "187.404", "42.9"
   "90", "``l1_0_tdata[38]``", "output", "M4", "187.500", "42.9"
   "91", "``l1_0_tdata[37]``", "output", "M4", "187.596", "42.9"
   "92", "``l1_0_tdata[36]``", "output", "M4", "187.692", "43.0"
   "93", "``l1_0_tdata[35]``", "output", "M4", "187.788", "43.0"
   "94", "``l1_0_tdata[34]``", "output", "M4", "187.884", "43.0"
   "95", "``l1_0_tdata[33]``", "output", "M4", "187.980", "43.0"
   "96", "``l1_0_tdata[32]``", "output", "M4", "188.076", "43.1"
   "97", "``l1_0_tdata[31]``", "output", "M4", "188.172", "43.1"
   "98", "``l1_0_tdata[30]``", "output", "M4", "188.268", "43.1"
   "99", "``l1_0_tdata[29]``", "output", "M4", "188.364", "43.1"
   "100", "``l1_0_tdata[28]``", "output", "M4", "188.460", "43.1"
   "101", "``l1_0_tdata[27]``", "output", "M4", "188.556", "43.2"
   "102", "``l1_0_tdata[26]``", "output", "M4", "188.652", "43.2"
   "103", "``l1_0_tdata[25]``", "output", "M4", "188.748", "43.2"
   "104", "``l1_0_tdata[24]``", "output", "M4", "188.844", "43.2"
   "105", "``l1_0_tdata[23]``", "output", "M4", "188.940", "43.2"
   "106", "``l1_0_tdata[22]``", "output", "M4", "189.036", "43.3"
   "107", "``l1_0_tdata[21]``", "output", "M4", "189.132", "43.3"
   "108", "``l1_0_tdata[20]``", "output", "M4", "189.228", "43.3"
   "109", "``l1_0_tdata[19]``", "output", "M4", "189.324", "43.3"
   "110", "``l1_0_tdata[18]``", "output", "M4", "189.420", "43.4"
   "111", "``l1_0_tdata[17]``", "output", "M4", "189.516", "43.4"
   "112", "``l1_0_tdata[16]``", "output", "M4", "189.612", "43.4"
   "113", "``l1_0_tdata[15]``", "output", "M4", "189.708", "43.4"
   "114", "``l1_0_tdata[14]``", "output", "M4", "189.804", "43.4"
   "115", "``l1_0_tdata[13]``", "output", "M4", "189.900", "43.5"
   "116", "``l1_0_tdata[12]``", "output", "M4", "189.996", "43.5"
   "117", "``l1_0_tdata[11]``", "output", "M4", "190.092", "43.5"
   "118", "``l1_0_tdata[10]``", "output", "M4", "190.188", "43.5"
   "119", "``l1_0_tdata[9]``", "output", "M4", "190.284", "43.6"
   "120", "``l1_0_tdata[8]``", "output", "M4", "190.380", "43.6"
   "121", "``l1_0_tdata[7]``", "output", "M4", "190.476", "43.6"
   "122", "``l1_0_tdata[6]``", "output", "M4", "190.572", "43.6"
   "123", "``l1_0_tdata[5]``", "output", "M4", "190.668", "43.6"
   "124", "``l1_0_tdata[4]``", "output", "M4", "190.764", "43.7"
   "125", "``l1_0_tdata[3]``", "output", "M4", "190.860", "43.7"
   "126", "``l1_0_tdata[2]``", "output", "M4", "190.956", "43.7"
   "127", "``l1_0_tdata[1]``", "output", "M4", "191.052", "43.7"
   "128", "``l1_0_tdata[0]``", "output", "M4", "191.148", "43.8"
   "129", "``l1_0_tuser[19]``", "output", "M4", "191.244", "43.8"
   "130", "``l1_0_tuser[18]``", "output", "M4", "191.340", "43.8"
   "131", "``l1_0_tuser[17]``", "output", "M4", "191.436", "43.8"
   "132", "``l1_0_tuser[16]``", "output", "M4", "191.532", "43.8"
   "133", "``l1_0_tuser[15]``", "output", "M4", "191.628", "43.9"
   "134", "``l1_0_tuser[14]``", "output", "M4", "191.724", "43.9"
   "135", "``l1_0_tuser[13]``", "output", "M4", "191.820", "43.9"
   "136", "``l1_0_tuser[12]``", "output", "M4", "191.916", "43.9"
   "137", "``l1_0_tuser[11]``", "output", "M4", "192.012", "44.0"
   "138", "``l1_0_tuser[10]``", "output", "M4", "192.108", "44.0"
   "139", "``l1_0_tuser[9]``", "output", "M4", "192.204", "44.0"
   "140", "``l1_0_tuser[8]``", "output", "M4", "192.300", "44.0"
   "141", "``l1_0_tuser[7]``", "output", "M4", "192.396", "44.0"
   "142", "``l1_0_tuser[6]``", "output", "M4", "192.492", "44.1"
   "143", "``l1_0_tuser[5]``", "output", "M4", "192.588", "44.1"
   "144", "``l1_0_tuser[4]``", "output", "M4", "192.684", "44.1"
   "145", "``l1_0_tuser[3]``", "output", "M4", "192.780", "44.1"
   "146", "``l1_0_tuser[2]``", "output", "M4", "192.876", "44.2"
   "147", "``l1_0_tuser[1]``", "output", "M4", "192.972", "44.2"
   "148", "``l1_0_tuser[0]``", "output", "M4", "193.068", "44.2"
   "149", "``l1_0_tlast``", "output", "M4", "193.164", "44.2"
   "150", "``l1_0_tvalid``", "output", "M4", "193.260", "44.2"
   "151", "``l1_0_tready``", "input", "M4", "193.356", "44.3"
   "152", "``clk_l1``", "input", "M4", "227.052", "52.0"
   "153", "``rst_l1_n``", "input", "M4", "227.148", "52.0"
   "154", "``l1_1_tdata[127]``", "output", "M4", "238.764", "54.7"
   "155", "``l1_1_tdata[126]``", "output", "M4", "238.860", "54.7"
   "156", "``l1_1_tdata[125]``", "output", "M4", "238.956", "54.7"
   "157", "``l1_1_tdata[124]``", "output", "M4", "239.052", "54.7"
   "158", "``l1_1_tdata[123]``", "output", "M4", "239.148", "54.7"
   "159", "``l1_1_tdata[122]``", "output", "M4", "239.244", "54.8"
   "160", "``l1_1_tdata[121]``", "output", "M4", "239.340", "54.8"
   "161", "``l1_1_tdata[120]``", "output", "M4", "239.436", "54.8"
   "162", "``l1_1_tdata[119]``", "output", "M4", "239.532", "54.8"
   "163", "``l1_1_tdata[118]``", "output", "M4", "239.628", "54.9"
   "164", "``l1_1_tdata[117]``", "output", "M4", "239.724", "54.9"
   "165", "``l1_1_tdata[116]``", "output", "M4", "239.820", "54.9"
   "166", "``l1_1_tdata[115]``", "output", "M4", "239.916", "54.9"
   "167", "``l1_1_tdata[114]``", "output", "M4", "240.012", "54.9"
   "168", "``l1_1_tdata[113]``", "output", "M4", "240.108", "55.0"
   "169", "``l1_1_tdata[112]``", "output", "M4", "240.204", "55.0"
   "170", "``l1_1_tdata[111]``", "output", "M4", "240.300", "55.0"
   "171", "``l1_1_tdata[110]``", "output", "M4", "240.396", "55.0"
   "172", "``l1_1_tdata[109]``", "output", "M4", "240.492", "55.1"
   "173", "``l1_1_tdata[108]``", "output", "M4", "240.588", "55.1"
   "174", "``l1_1_tdata[107]``", "output", "M4", "240.684", "55.1"
   "175", "``l1_1_tdata[106]``", "output", "M4", "240.780", "55.1"
   "176", "``l1_1_tdata[105]``", "output", "M4", "240.876", "55.1"
   "177", "``l1_1_tdata[104]``", "output", "M4", "240.972", "55.2"
   "178", "``l1_1_tdata[103]``", "output", "M4", "241.068", "55.2"
   "179", "``l1_1_tdata[102]``", "output", "M4", "241.164", "55.2"
   "180", "``l1_1_tdata[101]``", "output", "M4", "241.260", "55.2"
   "181", "``l1_1_tdata[100]``", "output", "M4", "241.356", "55.2"
   "182", "``l1_1_tdata[99]``", "output", "M4", "241.452", "55.3"
   "183", "``l1_1_tdata[98]``", "output", "M4", "241.548", "55.3"
   "184", "``l1_1_tdata[97]``", "output", "M4", "241.644", "55.3"
   "185", "``l1_1_tdata[96]``", "output", "M4", "241.740", "55.3"
   "186", "``l1_1_tdata[95]``", "output", "M4", "241.836", "55.4"
   "187", "``l1_1_tdata[94]``", "output", "M4", "241.932", "55.4"
   "188", "``l1_1_tdata[93]``", "output", "M4", "242.028", "55.4"
   "189", "``l1_1_tdata[92]``", "output", "M4", "242.124", "55.4"
   "190", "``l1_1_tdata[91]``", "output", "M4", "242.220", "55.4"
   "191", "``l1_1_tdata[90]``", "output", "M4", "242.316", "55.5"
   "192", "``l1_1_tdata[89]``", "output", "M4", "242.412", "55.5"
   "193", "``l1_1_tdata[88]``", "output", "M4", "242.508", "55.5"
   "194", "``l1_1_tdata[87]``", "output", "M4", "242.604", "55.5"
   "195", "``l1_1_tdata[86]``", "output", "M4", "242.700", "55.6"
   "196", "``l1_1_tdata[85]``", "output", "M4", "242.796", "55.6"
   "197", "``l1_1_tdata[84]``", "output", "M4", "242.892", "55.6"
   "198", "``l1_1_tdata[83]``", "output", "M4", "242.988", "55.6"
   "199", "``l1_1_tdata[82]``", "output", "M4", "243.084", "55.6"
   "200", "``l1_1_tdata[81]``", "output", "M4", "243.180", "55.7"
   "201", "``l1_1_tdata[80]``", "output", "M4", "243.276", "55.7"
   "202", "``l1_1_tdata[79]``", "output", "M4", "243.372", "55.7"
   "203", "``l1_1_tdata[78]``", "output", "M4", "243.468", "55.7"
   "204", "``l1_1_tdata[77]``", "output", "M4", "243.564", "55.8"
   "205", "``l1_1_tdata[76]``", "output", "M4", "243.660", "55.8"
   "206", "``l1_1_tdata[75]``", "output", "M4", "243.756", "55.8"
   "207", "``l1_1_tdata[74]``", "output", "M4", "243.852", "55.8"
   "208", "``l1_1_tdata[73]``", "output", "M4", "243.948", "55.8"
   "209", "``l1_1_tdata[72]``", "output", "M4", "244.044", "55.9"
   "210", "``l1_1_tdata[71]``", "output", "M4", "244.140", "55.9"
   "211", "``l1_1_tdata[70]``", "output", "M4", "244.236", "55.9"
   "212", "``l1_1_tdata[69]``", "output", "M4", "244.332", "55.9"
   "213", "``l1_1_tdata[68]``", "output", "M4", "244.428", "56.0"
   "214", "``l1_1_tdata[67]``", "output", "M4", "244.524", "56.0"
   "215", "``l1_1_tdata[66]``", "output", "M4", "244.620", "56.0"
   "216", "``l1_1_tdata[65]``", "output", "M4", "244.716", "56.0"
   "217", "``l1_1_tdata[64]``", "output", "M4", "244.812", "56.0"
   "218", "``l1_1_tdata[63]``", "output", "M4", "244.908", "56.1"
   "219", "``l1_1_tdata[62]``", "output", "M4", "245.004", "56.1"
   "220", "``l1_1_tdata[61]``", "output", "M4", "245.100", "56.1"
   "221", "``l1_1_tdata[60]``", "output", "M4", "245.196", "56.1"
   "222", "``l1_1_tdata[59]``", "output", "M4", "245.292", "56.1"
   "223", "``l1_1_tdata[58]``", "output", "M4", "245.388", "56.2"
   "224", "``l1_1_tdata[57]``", "output", "M4", "245.484", "56.2"
   "225", "``l1_1_tdata[56]``", "output", "M4", "245.580", "56.2"
   "226", "``l1_1_tdata[55]``", "output", "M4", "245.676", "56.2"
   "227", "``l1_1_tdata[54]``", "output", "M4", "245.772", "56.3"
   "228", "``l1_1_tdata[53]``", "output", "M4", "245.868", "56.3"
   "229", "``l1_1_tdata[52]``", "output", "M4", "245.964", "56.3"
   "230", "``l1_1_tdata[51]``", "output", "M4", "246.060", "56.3"
   "231", "``l1_1_tdata[50]``", "output", "M4", "246.156", "56.3"
   "232", "``l1_1_tdata[49]``", "output", "M4", "246.252", "56.4"
   "233", "``l1_1_tdata[48]``", "output", "M4", "246.348", "56.4"
   "234", "``l1_1_tdata[47]``", "output", "M4", "246.444", "56.4"
   "235", "``l1_1_tdata[46]``", "output", "M4", "246.540", "56.4"
   "236", "``l1_1_tdata[45]``", "output", "M4", "246.636", "56.5"
   "237", "``l1_1_tdata[44]``", "output", "M4", "246.732", "56.5"
   "238", "``l1_1_tdata[43]``", "output", "M4", "246.828", "56.5"
   "239", "``l1_1_tdata[42]``", "output", "M4", "246.924", "56.5"
   "240", "``l1_1_tdata[41]``", "output", "M4", "247.020", "56.5"
   "241", "``l1_1_tdata[40]``", "output", "M4", "247.116", "56.6"
   "242", "``l1_1_tdata[39]``", "output", "M4", "247.212", "56.6"
   "243", "``l1_1_tdata[38]``", "output", "M4", "247.308", "56.6"
   "244", "``l1_1_tdata[37]``", "output", "M4", "247.404", "56.6"
   "245", "``l1_1_tdata[36]``", "output", "M4", "247.500", "56.7"
   "246", "``l1_1_tdata[35]``", "output", "M4", "247.596", "56.7"
   "247", "``l1_1_tdata[34]``", "output", "M4", "247.692", "56.7"
   "248", "``l1_1_tdata[33]``", "output", "M4", "247.788", "56.7"
   "249", "``l1_1_tdata[32]``", "output", "M4", "247.884", "56.7"
   "250", "``l1_1_tdata[31]``", "output", "M4", "247.980", "56.8"
   "251", "``l1_1_tdata[30]``", "output", "M4", "248.076", "56.8"
   "252", "``l1_1_tdata[29]``", "output", "M4", "248.172", "56.8"
   "253", "``l1_1_tdata[28]``", "output", "M4", "248.268", "56.8"
   "254", "``l1_1_tdata[27]``", "output", "M4", "248.364", "56.9"
   "255", "``l1_1_tdata[26]``", "output", "M4", "248.460", "56.9"
   "256", "``l1_1_tdata[25]``", "output", "M4", "248.556", "56.9"
   "257", "``l1_1_tdata[24]``", "output", "M4", "248.652", "56.9"
   "258", "``l1_1_tdata[23]``", "output", "M4", "248.748", "56.9"
   "259", "``l1_1_tdata[22]``", "output", "M4", "248.844", "57.0"
   "260", "``l1_1_tdata[21]``", "output", "M4", "248.940", "57.0"
   "261", "``l1_1_tdata[20]``", "output", "M4", "249.036", "57.0"
   "262", "``l1_1_tdata[19]``", "output", "M4", "249.132", "57.0"
   "263", "``l1_1_tdata[18]``", "output", "M4", "249.228", "57.0"
   "264", "``l1_1_tdata[17]``", "output", "M4", "249.324", "57.1"
   "265", "``l1_1_tdata[16]``", "output", "M4", "249.420", "57.1"
   "266", "``l1_1_tdata[15]``", "output", "M4", "249.516", "57.1"
   "267", "``l1_1_tdata[14]``", "output", "M4", "249.612", "57.1"
   "268", "``l1_1_tdata[13]``", "output", "M4", "249.708", "57.2"
   "269", "``l1_1_tdata[12]``", "output", "M4", "249.804", "57.2"
   "270", "``l1_1_tdata[11]``", "output", "M4", "249.900", "57.2"
   "271", "``l1_1_tdata[10]``", "output", "M4", "249.996", "57.2"
   "272", "``l1_1_tdata[9]``", "output", "M4", "250.092", "57.2"
   "273", "``l1_1_tdata[8]``", "output", "M4", "250.188", "57.3"
   "274", "``l1_1_tdata[7]``", "output", "M4", "250.284", "57.3"
   "275", "``l1_1_tdata[6]``", "output", "M4", "250.380", "57.3"
   "276", "``l1_1_tdata[5]``", "output", "M4", "250.476", "57.3"
   "277", "``l1_1_tdata[4]``", "output", "M4", "250.572", "57.4"
   "278", "``l1_1_tdata[3]``", "output", "M4", "250.668", "57.4"
   "279", "``l1_1_tdata[2]``", "output", "M4", "250.764", "57.4"
   "280", "``l1_1_tdata[1]``", "output", "M4", "250.860", "57.4"
   "281", "``l1_1_tdata[0]``", "output", "M4", "250.956", "57.4"
   "282", "``l1_1_tuser[19]``", "output", "M4", "251.052", "57.5"
   "283", "``l1_1_tuser[18]``", "output", "M4", "251.148", "57.5"
   "284", "``l1_1_tuser[17]``", "output", "M4", "251.244", "57.5"
   "285", "``l1_1_tuser[16]``", "output", "M4", "251.340", "57.5"
   "286", "``l1_1_tuser[15]``", "output", "M4", "251.436", "57.6"
   "287", "``l1_1_tuser[14]``", "output", "M4", "251.532", "57.6"
   "288", "``l1_1_tuser[13]``", "output", "M4", "251.628", "57.6"
   "289", "``l1_1_tuser[12]``", "output", "M4", "251.724", "57.6"
   "290", "``l1_1_tuser[11]``", "output", "M4", "251.820", "57.6"
   "291", "``l1_1_tuser[10]``", "output", "M4", "251.916", "57.7"
   "292", "``l1_1_tuser[9]``", "output", "M4", "252.012", "57.7"
   "293", "``l1_1_tuser[8]``", "output", "M4", "252.108", "57.7"
   "294", "``l1_1_tuser[7]``", "output", "M4", "252.204", "57.7"
   "295", "``l1_1_tuser[6]``", "output", "M4", "252.300", "57.8"
   "296", "``l1_1_tuser[5]``", "output", "M4", "252.396", "57.8"
   "297", "``l1_1_tuser[4]``", "output", "M4", "252.492", "57.8"
   "298", "``l1_1_tuser[3]``", "output", "M4", "252.588", "57.8"
   "299", "``l1_1_tuser[2]``", "output", "M4", "252.684", "57.8"
   "300", "``l1_1_tuser[1]``", "output", "M4", "252.780", "57.9"
   "301", "``l1_1_tuser[0]``", "output", "M4", "252.876", "57.9"
   "302", "``l1_1_tlast``", "output", "M4", "252.972", "57.9"
   "303", "``l1_1_tvalid``", "output", "M4", "253.068", "57.9"
   "304", "``l1_1_tready``", "input", "M4", "253.164", "58.0"

North edge, 117 pins in 4 groups from the west end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Group", "Pins", "Order", "x (um)", "Edge (%)", "Ports"

   "``clk_cfg_out``", "1", "1", "13.548", "5.0", "``clk_cfg_out``"
   "``rst_cfg_n``", "1", "2", "13.644", "5.0", "``rst_cfg_n``"
   "``cfg_``", "106", "3 to 108", "16.428 to 26.508", "6.0 to 9.7", "``cfg_arready``, ``cfg_arvalid``, ``cfg_awready``, ``cfg_awvalid``, ``cfg_bready``, ``cfg_bvalid``, ``cfg_rready``, ``cfg_rvalid``, ``cfg_wready``, ``cfg_wvalid``, ``cfg_araddr``, ``cfg_awaddr``, ``cfg_bresp``, ``cfg_rdata``, ``cfg_rresp``, ``cfg_wdata``, ``cfg_wstrb``"
   "``sym_``", "9", "109 to 117", "190.284 to 191.052", "69.7 to 70.0", "``sym_strobe``, ``sym_slot``"

South edge, 68 pins in 5 groups from the west end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Group", "Pins", "Order", "x (um)", "Edge (%)", "Ports"

   "``clk_scan``", "1", "1", "26.988", "9.9", "``clk_scan``"
   "``test_mode``", "1", "2", "27.084", "9.9", "``test_mode``"
   "``scan_en``", "1", "3", "27.180", "10.0", "``scan_en``"
   "``occ_trigger``", "1", "4", "27.276", "10.0", "``occ_trigger``"
   "``scan_``", "64", "5 to 68", "256.044 to 262.092", "93.8 to 96.0", "``scan_in``, ``scan_out``"
