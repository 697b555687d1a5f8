.. generated from the pin stage of the flow at commit 5829aa4 by: python3 scripts/pin_map.py --def build/flow/2_pins.def --source 'the pin stage of the flow at commit 5829aa4' --out doc/pin_map.rst

Pin map
=======

Pins of the pin stage of the flow at commit 5829aa4, read from
``build/flow/2_pins.def``, with a die of 1610.36 x 2574.56 um. A position is
the middle of the pin in um from the south-west corner of the die, northwards
on the west and east edges and eastwards on the south and north edges. The
order counts in the same direction from 1.

Buses
-----

===== =================== ==== ========= ========
edge  bus                 pins from (um) to (um)
===== =================== ==== ========= ========
west  mac_data            128  134.980   2438.820
west  mac_eop             8    185.300   2391.220
west  mac_odd             8    189.380   2395.300
west  mac_err             8    194.820   2385.780
west  mac_sop             8    198.900   2380.340
west  mac_smd             32   204.340   2374.900
west  mac_frag            16   224.740   2354.500
west  mac_handle          64   234.260   2343.620
west  mac_ready           8    238.340   2320.500
west  mac_valid           8    239.700   2323.220
east  out_data            128  989.060   1585.420
east  out_verdict_yellow  1    1250.860  1250.860
east  out_verdict_valid   1    1254.940  1254.940
east  out_verdict_port    3    1259.020  1267.180
east  out_verdict_pass    1    1271.260  1271.260
east  out_verdict_express 1    1275.340  1275.340
east  out_valid           1    1279.420  1279.420
east  out_sof             1    1283.500  1283.500
east  out_ready           1    1287.580  1287.580
east  out_port            3    1291.660  1299.820
east  out_express         1    1303.900  1303.900
east  out_eof             1    1307.980  1307.980
east  out_bytes           4    1312.060  1324.300
south scan_in             8    20.470    1373.790
south gate_state          32   21.390    1485.110
south reg_addr            12   47.150    1488.790
south reg_wdata           32   50.830    1497.990
south evt_code            4    71.070    1477.750
south reg_write           1    85.790    85.790
south evt_handle          8    95.910    1476.830
south scan_en             1    181.470   181.470
south scan_out            8    236.670   1372.870
south clk_core            1    805.230   805.230
south reg_ack             1    1326.870  1326.870
south reg_req             1    1331.470  1331.470
south evt_valid           1    1386.670  1386.670
south rst_core_n          1    1388.510  1388.510
south rst_reg_n           1    1393.110  1393.110
south reg_rdata           32   1394.030  1480.510
south clk_reg             1    1421.630  1421.630
south evt_port            3    1463.950  1468.550
south test_mode           1    1498.910  1498.910
===== =================== ==== ========= ========

Pins
----

584 pins: 288 west, 147 east, 149 south, 0 north.

===== ===== =================== ========= ===== =============
edge  order pin                 direction layer position (um)
===== ===== =================== ========= ===== =============
west  1     mac_data[112]       in        met3  134.980
west  2     mac_data[113]       in        met3  136.340
west  3     mac_data[118]       in        met3  137.700
west  4     mac_data[115]       in        met3  141.780
west  5     mac_data[126]       in        met3  143.140
west  6     mac_data[114]       in        met3  148.580
west  7     mac_data[119]       in        met3  149.940
west  8     mac_data[125]       in        met3  155.380
west  9     mac_data[116]       in        met3  156.740
west  10    mac_data[127]       in        met3  158.100
west  11    mac_data[122]       in        met3  163.540
west  12    mac_data[117]       in        met3  164.900
west  13    mac_data[120]       in        met3  168.980
west  14    mac_data[123]       in        met3  171.700
west  15    mac_data[124]       in        met3  175.780
west  16    mac_data[121]       in        met3  181.220
west  17    mac_eop[7]          in        met3  185.300
west  18    mac_odd[7]          in        met3  189.380
west  19    mac_err[7]          in        met3  194.820
west  20    mac_sop[7]          in        met3  198.900
west  21    mac_smd[28]         in        met3  204.340
west  22    mac_smd[31]         in        met3  209.780
west  23    mac_smd[29]         in        met3  213.860
west  24    mac_smd[30]         in        met3  219.300
west  25    mac_frag[15]        in        met3  224.740
west  26    mac_frag[14]        in        met3  230.180
west  27    mac_handle[58]      in        met3  234.260
west  28    mac_ready[7]        out       met3  238.340
west  29    mac_valid[7]        in        met3  239.700
west  30    mac_handle[62]      in        met3  241.060
west  31    mac_handle[63]      in        met3  242.420
west  32    mac_handle[59]      in        met3  246.500
west  33    mac_handle[60]      in        met3  249.220
west  34    mac_handle[61]      in        met3  250.580
west  35    mac_handle[57]      in        met3  251.940
west  36    mac_handle[56]      in        met3  253.300
west  37    mac_data[111]       in        met3  416.500
west  38    mac_data[108]       in        met3  417.860
west  39    mac_data[110]       in        met3  419.220
west  40    mac_data[109]       in        met3  420.580
west  41    mac_data[107]       in        met3  421.940
west  42    mac_data[106]       in        met3  423.300
west  43    mac_data[104]       in        met3  426.020
west  44    mac_data[105]       in        met3  427.380
west  45    mac_data[100]       in        met3  430.100
west  46    mac_data[101]       in        met3  432.820
west  47    mac_data[98]        in        met3  435.540
west  48    mac_data[102]       in        met3  438.260
west  49    mac_data[96]        in        met3  440.980
west  50    mac_data[97]        in        met3  442.340
west  51    mac_data[103]       in        met3  445.060
west  52    mac_data[99]        in        met3  446.420
west  53    mac_valid[6]        in        met3  447.780
west  54    mac_sop[6]          in        met3  450.500
west  55    mac_smd[27]         in        met3  451.860
west  56    mac_smd[24]         in        met3  453.220
west  57    mac_ready[6]        out       met3  454.580
west  58    mac_frag[12]        in        met3  457.300
west  59    mac_frag[13]        in        met3  460.020
west  60    mac_odd[6]          in        met3  461.380
west  61    mac_smd[25]         in        met3  464.100
west  62    mac_smd[26]         in        met3  465.460
west  63    mac_eop[6]          in        met3  468.180
west  64    mac_handle[55]      in        met3  472.260
west  65    mac_handle[52]      in        met3  474.980
west  66    mac_handle[51]      in        met3  480.420
west  67    mac_handle[50]      in        met3  481.780
west  68    mac_handle[48]      in        met3  485.860
west  69    mac_err[6]          in        met3  488.580
west  70    mac_handle[49]      in        met3  489.940
west  71    mac_handle[53]      in        met3  491.300
west  72    mac_handle[54]      in        met3  492.660
west  73    mac_data[81]        in        met3  604.180
west  74    mac_data[86]        in        met3  606.900
west  75    mac_data[85]        in        met3  608.260
west  76    mac_data[87]        in        met3  613.700
west  77    mac_data[83]        in        met3  617.780
west  78    mac_data[80]        in        met3  620.500
west  79    mac_data[84]        in        met3  625.940
west  80    mac_data[82]        in        met3  627.300
west  81    mac_data[95]        in        met3  632.740
west  82    mac_data[93]        in        met3  634.100
west  83    mac_data[89]        in        met3  639.540
west  84    mac_data[94]        in        met3  644.980
west  85    mac_data[90]        in        met3  646.340
west  86    mac_data[88]        in        met3  651.780
west  87    mac_data[92]        in        met3  655.860
west  88    mac_data[91]        in        met3  658.580
west  89    mac_valid[5]        in        met3  659.940
west  90    mac_ready[5]        out       met3  672.180
west  91    mac_odd[5]          in        met3  673.540
west  92    mac_eop[5]          in        met3  676.260
west  93    mac_sop[5]          in        met3  683.060
west  94    mac_err[5]          in        met3  689.860
west  95    mac_smd[20]         in        met3  692.580
west  96    mac_smd[23]         in        met3  698.020
west  97    mac_smd[22]         in        met3  703.460
west  98    mac_smd[21]         in        met3  706.180
west  99    mac_frag[11]        in        met3  711.620
west  100   mac_frag[10]        in        met3  712.980
west  101   mac_handle[40]      in        met3  718.420
west  102   mac_handle[46]      in        met3  722.500
west  103   mac_handle[41]      in        met3  725.220
west  104   mac_handle[42]      in        met3  729.300
west  105   mac_handle[44]      in        met3  733.380
west  106   mac_handle[47]      in        met3  734.740
west  107   mac_handle[45]      in        met3  736.100
west  108   mac_handle[43]      in        met3  737.460
west  109   mac_data[72]        in        met3  804.100
west  110   mac_data[74]        in        met3  805.460
west  111   mac_data[78]        in        met3  806.820
west  112   mac_data[66]        in        met3  808.180
west  113   mac_data[79]        in        met3  809.540
west  114   mac_data[73]        in        met3  812.260
west  115   mac_data[75]        in        met3  817.700
west  116   mac_data[77]        in        met3  823.140
west  117   mac_data[76]        in        met3  827.220
west  118   mac_data[64]        in        met3  831.300
west  119   mac_data[65]        in        met3  836.740
west  120   mac_data[70]        in        met3  842.180
west  121   mac_data[71]        in        met3  847.620
west  122   mac_data[68]        in        met3  851.700
west  123   mac_data[67]        in        met3  857.140
west  124   mac_data[69]        in        met3  862.580
west  125   mac_eop[4]          in        met3  997.220
west  126   mac_odd[4]          in        met3  998.580
west  127   mac_smd[18]         in        met3  999.940
west  128   mac_smd[17]         in        met3  1001.300
west  129   mac_sop[4]          in        met3  1002.660
west  130   mac_frag[9]         in        met3  1005.380
west  131   mac_smd[16]         in        met3  1006.740
west  132   mac_frag[8]         in        met3  1008.100
west  133   mac_handle[38]      in        met3  1009.460
west  134   mac_smd[19]         in        met3  1010.820
west  135   mac_err[4]          in        met3  1012.180
west  136   mac_handle[33]      in        met3  1013.540
west  137   mac_handle[37]      in        met3  1014.900
west  138   mac_handle[35]      in        met3  1016.260
west  139   mac_handle[39]      in        met3  1017.620
west  140   mac_handle[32]      in        met3  1018.980
west  141   mac_handle[34]      in        met3  1020.340
west  142   mac_handle[36]      in        met3  1021.700
west  143   mac_valid[4]        in        met3  1023.060
west  144   mac_ready[4]        out       met3  1024.420
west  145   mac_handle[27]      in        met3  1545.300
west  146   mac_handle[31]      in        met3  1546.660
west  147   mac_handle[26]      in        met3  1548.020
west  148   mac_frag[7]         in        met3  1549.380
west  149   mac_frag[6]         in        met3  1550.740
west  150   mac_handle[24]      in        met3  1552.100
west  151   mac_handle[29]      in        met3  1553.460
west  152   mac_handle[25]      in        met3  1554.820
west  153   mac_handle[30]      in        met3  1556.180
west  154   mac_handle[28]      in        met3  1557.540
west  155   mac_smd[12]         in        met3  1560.260
west  156   mac_smd[15]         in        met3  1561.620
west  157   mac_smd[13]         in        met3  1562.980
west  158   mac_eop[3]          in        met3  1564.340
west  159   mac_sop[3]          in        met3  1567.060
west  160   mac_smd[14]         in        met3  1568.420
west  161   mac_valid[3]        in        met3  1569.780
west  162   mac_ready[3]        out       met3  1571.140
west  163   mac_odd[3]          in        met3  1572.500
west  164   mac_err[3]          in        met3  1573.860
west  165   mac_data[63]        in        met3  1577.940
west  166   mac_data[59]        in        met3  1580.660
west  167   mac_data[58]        in        met3  1582.020
west  168   mac_data[57]        in        met3  1584.740
west  169   mac_data[55]        in        met3  1586.100
west  170   mac_data[61]        in        met3  1587.460
west  171   mac_data[54]        in        met3  1588.820
west  172   mac_data[60]        in        met3  1591.540
west  173   mac_data[51]        in        met3  1592.900
west  174   mac_data[49]        in        met3  1595.620
west  175   mac_data[50]        in        met3  1596.980
west  176   mac_data[48]        in        met3  1599.700
west  177   mac_data[56]        in        met3  1601.060
west  178   mac_data[62]        in        met3  1602.420
west  179   mac_data[52]        in        met3  1603.780
west  180   mac_data[53]        in        met3  1605.140
west  181   mac_handle[18]      in        met3  1834.980
west  182   mac_handle[22]      in        met3  1836.340
west  183   mac_handle[21]      in        met3  1837.700
west  184   mac_handle[19]      in        met3  1840.420
west  185   mac_handle[17]      in        met3  1841.780
west  186   mac_handle[20]      in        met3  1844.500
west  187   mac_handle[16]      in        met3  1848.580
west  188   mac_handle[23]      in        met3  1849.940
west  189   mac_frag[5]         in        met3  1856.740
west  190   mac_frag[4]         in        met3  1858.100
west  191   mac_smd[8]          in        met3  1859.460
west  192   mac_smd[10]         in        met3  1866.260
west  193   mac_smd[9]          in        met3  1867.620
west  194   mac_err[2]          in        met3  1873.060
west  195   mac_smd[11]         in        met3  1874.420
west  196   mac_ready[2]        out       met3  1879.860
west  197   mac_sop[2]          in        met3  1882.580
west  198   mac_eop[2]          in        met3  1883.940
west  199   mac_valid[2]        in        met3  1888.020
west  200   mac_odd[2]          in        met3  1890.740
west  201   mac_data[47]        in        met3  1894.820
west  202   mac_data[43]        in        met3  1898.900
west  203   mac_data[46]        in        met3  1900.260
west  204   mac_data[45]        in        met3  1904.340
west  205   mac_data[41]        in        met3  1908.420
west  206   mac_data[42]        in        met3  1911.140
west  207   mac_data[40]        in        met3  1913.860
west  208   mac_data[44]        in        met3  1915.220
west  209   mac_data[37]        in        met3  1920.660
west  210   mac_data[33]        in        met3  1922.020
west  211   mac_data[32]        in        met3  1924.740
west  212   mac_data[35]        in        met3  1928.820
west  213   mac_data[34]        in        met3  1931.540
west  214   mac_data[38]        in        met3  1932.900
west  215   mac_data[39]        in        met3  1934.260
west  216   mac_data[36]        in        met3  1935.620
west  217   mac_ready[1]        out       met3  2068.900
west  218   mac_valid[1]        in        met3  2070.260
west  219   mac_handle[12]      in        met3  2071.620
west  220   mac_handle[8]       in        met3  2072.980
west  221   mac_handle[13]      in        met3  2074.340
west  222   mac_handle[9]       in        met3  2078.420
west  223   mac_handle[14]      in        met3  2079.780
west  224   mac_handle[11]      in        met3  2083.860
west  225   mac_handle[15]      in        met3  2086.580
west  226   mac_handle[10]      in        met3  2089.300
west  227   mac_err[1]          in        met3  2093.380
west  228   mac_frag[2]         in        met3  2094.740
west  229   mac_smd[6]          in        met3  2098.820
west  230   mac_smd[5]          in        met3  2101.540
west  231   mac_frag[3]         in        met3  2102.900
west  232   mac_smd[7]          in        met3  2108.340
west  233   mac_eop[1]          in        met3  2109.700
west  234   mac_smd[4]          in        met3  2112.420
west  235   mac_data[18]        in        met3  2116.500
west  236   mac_odd[1]          in        met3  2119.220
west  237   mac_data[17]        in        met3  2121.940
west  238   mac_sop[1]          in        met3  2124.660
west  239   mac_data[16]        in        met3  2127.380
west  240   mac_data[26]        in        met3  2130.100
west  241   mac_data[24]        in        met3  2131.460
west  242   mac_data[29]        in        met3  2135.540
west  243   mac_data[31]        in        met3  2136.900
west  244   mac_data[27]        in        met3  2140.980
west  245   mac_data[22]        in        met3  2142.340
west  246   mac_data[20]        in        met3  2143.700
west  247   mac_data[30]        in        met3  2149.140
west  248   mac_data[19]        in        met3  2150.500
west  249   mac_data[21]        in        met3  2153.220
west  250   mac_data[23]        in        met3  2154.580
west  251   mac_data[25]        in        met3  2155.940
west  252   mac_data[28]        in        met3  2157.300
west  253   mac_ready[0]        out       met3  2320.500
west  254   mac_valid[0]        in        met3  2323.220
west  255   mac_handle[6]       in        met3  2325.940
west  256   mac_handle[1]       in        met3  2327.300
west  257   mac_handle[4]       in        met3  2328.660
west  258   mac_handle[3]       in        met3  2331.380
west  259   mac_handle[7]       in        met3  2335.460
west  260   mac_handle[2]       in        met3  2338.180
west  261   mac_handle[5]       in        met3  2342.260
west  262   mac_handle[0]       in        met3  2343.620
west  263   mac_frag[0]         in        met3  2350.420
west  264   mac_frag[1]         in        met3  2354.500
west  265   mac_smd[2]          in        met3  2358.580
west  266   mac_smd[0]          in        met3  2364.020
west  267   mac_smd[1]          in        met3  2368.100
west  268   mac_smd[3]          in        met3  2374.900
west  269   mac_sop[0]          in        met3  2380.340
west  270   mac_err[0]          in        met3  2385.780
west  271   mac_eop[0]          in        met3  2391.220
west  272   mac_odd[0]          in        met3  2395.300
west  273   mac_data[13]        in        met3  2400.740
west  274   mac_data[15]        in        met3  2402.100
west  275   mac_data[11]        in        met3  2407.540
west  276   mac_data[9]         in        met3  2408.900
west  277   mac_data[1]         in        met3  2411.620
west  278   mac_data[10]        in        met3  2417.060
west  279   mac_data[6]         in        met3  2418.420
west  280   mac_data[8]         in        met3  2422.500
west  281   mac_data[14]        in        met3  2423.860
west  282   mac_data[0]         in        met3  2427.940
west  283   mac_data[3]         in        met3  2429.300
west  284   mac_data[5]         in        met3  2433.380
west  285   mac_data[4]         in        met3  2434.740
west  286   mac_data[7]         in        met3  2436.100
west  287   mac_data[12]        in        met3  2437.460
west  288   mac_data[2]         in        met3  2438.820
east  1     out_data[31]        out       met3  989.060
east  2     out_data[63]        out       met3  993.140
east  3     out_data[95]        out       met3  997.220
east  4     out_data[127]       out       met3  1001.300
east  5     out_data[30]        out       met3  1005.380
east  6     out_data[62]        out       met3  1009.460
east  7     out_data[94]        out       met3  1013.540
east  8     out_data[126]       out       met3  1017.620
east  9     out_data[29]        out       met3  1021.700
east  10    out_data[61]        out       met3  1025.780
east  11    out_data[93]        out       met3  1029.860
east  12    out_data[125]       out       met3  1033.940
east  13    out_data[28]        out       met3  1038.020
east  14    out_data[60]        out       met3  1042.100
east  15    out_data[92]        out       met3  1046.180
east  16    out_data[124]       out       met3  1050.260
east  17    out_data[27]        out       met3  1054.340
east  18    out_data[59]        out       met3  1058.420
east  19    out_data[91]        out       met3  1062.500
east  20    out_data[123]       out       met3  1066.580
east  21    out_data[26]        out       met3  1070.660
east  22    out_data[58]        out       met3  1074.740
east  23    out_data[90]        out       met3  1078.820
east  24    out_data[122]       out       met3  1082.900
east  25    out_data[25]        out       met3  1086.980
east  26    out_data[57]        out       met3  1091.060
east  27    out_data[89]        out       met3  1095.140
east  28    out_data[121]       out       met3  1099.220
east  29    out_data[24]        out       met3  1103.300
east  30    out_data[56]        out       met3  1107.380
east  31    out_data[88]        out       met3  1111.460
east  32    out_data[120]       out       met3  1115.540
east  33    out_data[23]        out       met3  1119.620
east  34    out_data[55]        out       met3  1123.700
east  35    out_data[87]        out       met3  1127.780
east  36    out_data[119]       out       met3  1131.860
east  37    out_data[22]        out       met3  1135.940
east  38    out_data[54]        out       met3  1140.020
east  39    out_data[86]        out       met3  1144.100
east  40    out_data[118]       out       met3  1148.180
east  41    out_data[21]        out       met3  1152.260
east  42    out_data[53]        out       met3  1156.340
east  43    out_data[85]        out       met3  1160.420
east  44    out_data[117]       out       met3  1164.500
east  45    out_data[20]        out       met3  1168.580
east  46    out_data[52]        out       met3  1172.660
east  47    out_data[84]        out       met3  1176.740
east  48    out_data[116]       out       met3  1180.820
east  49    out_data[19]        out       met3  1184.900
east  50    out_data[51]        out       met3  1189.660
east  51    out_data[83]        out       met3  1193.740
east  52    out_data[115]       out       met3  1197.820
east  53    out_data[18]        out       met3  1201.900
east  54    out_data[50]        out       met3  1205.980
east  55    out_data[82]        out       met3  1210.060
east  56    out_data[114]       out       met3  1214.140
east  57    out_data[17]        out       met3  1218.220
east  58    out_data[49]        out       met3  1222.300
east  59    out_data[81]        out       met3  1226.380
east  60    out_data[113]       out       met3  1230.460
east  61    out_data[16]        out       met3  1234.540
east  62    out_data[48]        out       met3  1238.620
east  63    out_data[80]        out       met3  1242.700
east  64    out_data[112]       out       met3  1246.780
east  65    out_verdict_yellow  out       met3  1250.860
east  66    out_verdict_valid   out       met3  1254.940
east  67    out_verdict_port[2] out       met3  1259.020
east  68    out_verdict_port[1] out       met3  1263.100
east  69    out_verdict_port[0] out       met3  1267.180
east  70    out_verdict_pass    out       met3  1271.260
east  71    out_verdict_express out       met3  1275.340
east  72    out_valid           out       met3  1279.420
east  73    out_sof             out       met3  1283.500
east  74    out_ready           in        met3  1287.580
east  75    out_port[2]         out       met3  1291.660
east  76    out_port[1]         out       met3  1295.740
east  77    out_port[0]         out       met3  1299.820
east  78    out_express         out       met3  1303.900
east  79    out_eof             out       met3  1307.980
east  80    out_bytes[3]        out       met3  1312.060
east  81    out_bytes[2]        out       met3  1316.140
east  82    out_bytes[1]        out       met3  1320.220
east  83    out_bytes[0]        out       met3  1324.300
east  84    out_data[15]        out       met3  1328.380
east  85    out_data[47]        out       met3  1332.460
east  86    out_data[79]        out       met3  1336.540
east  87    out_data[111]       out       met3  1340.620
east  88    out_data[14]        out       met3  1344.700
east  89    out_data[46]        out       met3  1348.780
east  90    out_data[78]        out       met3  1352.860
east  91    out_data[110]       out       met3  1356.940
east  92    out_data[13]        out       met3  1361.020
east  93    out_data[45]        out       met3  1365.100
east  94    out_data[77]        out       met3  1369.180
east  95    out_data[109]       out       met3  1373.260
east  96    out_data[12]        out       met3  1377.340
east  97    out_data[44]        out       met3  1381.420
east  98    out_data[76]        out       met3  1385.500
east  99    out_data[108]       out       met3  1389.580
east  100   out_data[11]        out       met3  1393.660
east  101   out_data[43]        out       met3  1397.740
east  102   out_data[75]        out       met3  1401.820
east  103   out_data[107]       out       met3  1405.900
east  104   out_data[10]        out       met3  1409.980
east  105   out_data[42]        out       met3  1414.060
east  106   out_data[74]        out       met3  1418.140
east  107   out_data[106]       out       met3  1422.220
east  108   out_data[9]         out       met3  1426.300
east  109   out_data[41]        out       met3  1430.380
east  110   out_data[73]        out       met3  1434.460
east  111   out_data[105]       out       met3  1438.540
east  112   out_data[8]         out       met3  1442.620
east  113   out_data[40]        out       met3  1446.700
east  114   out_data[72]        out       met3  1450.780
east  115   out_data[104]       out       met3  1454.860
east  116   out_data[7]         out       met3  1458.940
east  117   out_data[39]        out       met3  1463.020
east  118   out_data[71]        out       met3  1467.100
east  119   out_data[103]       out       met3  1471.180
east  120   out_data[6]         out       met3  1475.260
east  121   out_data[38]        out       met3  1479.340
east  122   out_data[70]        out       met3  1483.420
east  123   out_data[102]       out       met3  1487.500
east  124   out_data[5]         out       met3  1491.580
east  125   out_data[37]        out       met3  1495.660
east  126   out_data[69]        out       met3  1499.740
east  127   out_data[101]       out       met3  1503.820
east  128   out_data[4]         out       met3  1507.900
east  129   out_data[36]        out       met3  1511.980
east  130   out_data[68]        out       met3  1516.060
east  131   out_data[100]       out       met3  1520.140
east  132   out_data[3]         out       met3  1524.220
east  133   out_data[35]        out       met3  1528.300
east  134   out_data[67]        out       met3  1532.380
east  135   out_data[99]        out       met3  1536.460
east  136   out_data[2]         out       met3  1540.540
east  137   out_data[34]        out       met3  1544.620
east  138   out_data[66]        out       met3  1548.700
east  139   out_data[98]        out       met3  1552.780
east  140   out_data[1]         out       met3  1556.860
east  141   out_data[33]        out       met3  1560.940
east  142   out_data[65]        out       met3  1565.020
east  143   out_data[97]        out       met3  1569.100
east  144   out_data[0]         out       met3  1573.180
east  145   out_data[32]        out       met3  1577.260
east  146   out_data[64]        out       met3  1581.340
east  147   out_data[96]        out       met3  1585.420
south 1     scan_in[7]          in        met2  20.470
south 2     gate_state[30]      in        met2  21.390
south 3     scan_in[0]          in        met2  22.310
south 4     gate_state[1]       in        met2  26.910
south 5     gate_state[25]      in        met2  37.030
south 6     gate_state[18]      in        met2  38.870
south 7     gate_state[9]       in        met2  41.630
south 8     gate_state[31]      in        met2  46.230
south 9     reg_addr[6]         in        met2  47.150
south 10    reg_addr[7]         in        met2  48.070
south 11    reg_addr[2]         in        met2  48.990
south 12    gate_state[17]      in        met2  49.910
south 13    reg_wdata[20]       in        met2  50.830
south 14    reg_addr[5]         in        met2  51.750
south 15    reg_wdata[19]       in        met2  52.670
south 16    gate_state[5]       in        met2  53.590
south 17    reg_wdata[16]       in        met2  54.510
south 18    gate_state[2]       in        met2  56.350
south 19    reg_wdata[12]       in        met2  59.110
south 20    reg_wdata[11]       in        met2  60.950
south 21    reg_wdata[21]       in        met2  61.870
south 22    reg_wdata[10]       in        met2  62.790
south 23    gate_state[7]       in        met2  65.550
south 24    reg_wdata[8]        in        met2  66.470
south 25    evt_code[3]         out       met2  71.070
south 26    reg_wdata[5]        in        met2  71.990
south 27    reg_wdata[3]        in        met2  72.910
south 28    reg_wdata[0]        in        met2  73.830
south 29    reg_wdata[15]       in        met2  74.750
south 30    gate_state[29]      in        met2  75.670
south 31    reg_wdata[2]        in        met2  76.590
south 32    reg_wdata[17]       in        met2  77.510
south 33    gate_state[26]      in        met2  78.430
south 34    gate_state[13]      in        met2  79.350
south 35    reg_wdata[6]        in        met2  81.190
south 36    reg_wdata[13]       in        met2  82.110
south 37    reg_write           in        met2  85.790
south 38    gate_state[3]       in        met2  86.710
south 39    evt_handle[6]       out       met2  95.910
south 40    evt_handle[0]       out       met2  104.190
south 41    scan_en             in        met2  181.470
south 42    scan_out[0]         out       met2  236.670
south 43    scan_in[1]          in        met2  237.590
south 44    scan_out[1]         out       met2  462.990
south 45    scan_in[2]          in        met2  464.830
south 46    scan_out[7]         out       met2  646.990
south 47    scan_out[2]         out       met2  688.390
south 48    scan_in[3]          in        met2  692.070
south 49    scan_out[3]         out       met2  779.470
south 50    clk_core            in        met2  805.230
south 51    scan_in[4]          in        met2  919.310
south 52    scan_out[4]         out       met2  957.950
south 53    scan_in[5]          in        met2  1146.550
south 54    scan_out[5]         out       met2  1159.430
south 55    gate_state[10]      in        met2  1283.630
south 56    gate_state[11]      in        met2  1302.950
south 57    gate_state[12]      in        met2  1310.310
south 58    gate_state[0]       in        met2  1311.230
south 59    gate_state[14]      in        met2  1316.750
south 60    reg_ack             out       met2  1326.870
south 61    reg_req             in        met2  1331.470
south 62    reg_addr[11]        in        met2  1343.430
south 63    gate_state[24]      in        met2  1371.950
south 64    scan_out[6]         out       met2  1372.870
south 65    scan_in[6]          in        met2  1373.790
south 66    evt_valid           out       met2  1386.670
south 67    rst_core_n          in        met2  1388.510
south 68    evt_handle[1]       out       met2  1390.350
south 69    rst_reg_n           in        met2  1393.110
south 70    reg_rdata[4]        out       met2  1394.030
south 71    reg_rdata[22]       out       met2  1400.470
south 72    reg_rdata[18]       out       met2  1401.390
south 73    reg_rdata[16]       out       met2  1402.310
south 74    reg_rdata[10]       out       met2  1403.230
south 75    reg_rdata[31]       out       met2  1404.150
south 76    reg_wdata[4]        in        met2  1405.070
south 77    reg_rdata[23]       out       met2  1405.990
south 78    reg_rdata[19]       out       met2  1406.910
south 79    reg_rdata[26]       out       met2  1407.830
south 80    gate_state[23]      in        met2  1408.750
south 81    reg_rdata[28]       out       met2  1409.670
south 82    reg_addr[0]         in        met2  1410.590
south 83    reg_wdata[7]        in        met2  1411.510
south 84    reg_rdata[14]       out       met2  1412.430
south 85    clk_reg             in        met2  1421.630
south 86    reg_rdata[15]       out       met2  1429.910
south 87    reg_rdata[11]       out       met2  1432.670
south 88    reg_rdata[13]       out       met2  1433.590
south 89    reg_rdata[1]        out       met2  1441.870
south 90    reg_rdata[12]       out       met2  1443.710
south 91    gate_state[19]      in        met2  1445.550
south 92    reg_rdata[30]       out       met2  1446.470
south 93    reg_rdata[27]       out       met2  1447.390
south 94    reg_rdata[21]       out       met2  1448.310
south 95    reg_rdata[0]        out       met2  1449.230
south 96    reg_rdata[17]       out       met2  1450.150
south 97    reg_rdata[20]       out       met2  1451.070
south 98    reg_rdata[24]       out       met2  1451.990
south 99    gate_state[21]      in        met2  1452.910
south 100   gate_state[20]      in        met2  1453.830
south 101   reg_rdata[25]       out       met2  1454.750
south 102   reg_rdata[2]        out       met2  1455.670
south 103   evt_handle[2]       out       met2  1456.590
south 104   reg_rdata[7]        out       met2  1457.510
south 105   reg_addr[9]         in        met2  1458.430
south 106   reg_wdata[25]       in        met2  1459.350
south 107   reg_wdata[24]       in        met2  1460.270
south 108   reg_wdata[30]       in        met2  1461.190
south 109   reg_addr[8]         in        met2  1462.110
south 110   gate_state[15]      in        met2  1463.030
south 111   evt_port[1]         out       met2  1463.950
south 112   reg_rdata[6]        out       met2  1464.870
south 113   evt_port[2]         out       met2  1465.790
south 114   reg_wdata[29]       in        met2  1466.710
south 115   reg_rdata[29]       out       met2  1467.630
south 116   evt_port[0]         out       met2  1468.550
south 117   evt_handle[3]       out       met2  1469.470
south 118   evt_handle[4]       out       met2  1470.390
south 119   reg_rdata[5]        out       met2  1471.310
south 120   gate_state[4]       in        met2  1472.230
south 121   evt_code[2]         out       met2  1473.150
south 122   evt_code[0]         out       met2  1474.070
south 123   evt_handle[5]       out       met2  1474.990
south 124   reg_rdata[3]        out       met2  1475.910
south 125   evt_handle[7]       out       met2  1476.830
south 126   evt_code[1]         out       met2  1477.750
south 127   gate_state[22]      in        met2  1478.670
south 128   reg_rdata[8]        out       met2  1479.590
south 129   reg_rdata[9]        out       met2  1480.510
south 130   gate_state[6]       in        met2  1481.430
south 131   gate_state[16]      in        met2  1482.350
south 132   gate_state[8]       in        met2  1483.270
south 133   gate_state[28]      in        met2  1484.190
south 134   gate_state[27]      in        met2  1485.110
south 135   reg_addr[4]         in        met2  1486.030
south 136   reg_addr[3]         in        met2  1486.950
south 137   reg_addr[10]        in        met2  1487.870
south 138   reg_addr[1]         in        met2  1488.790
south 139   reg_wdata[22]       in        met2  1489.710
south 140   reg_wdata[14]       in        met2  1490.630
south 141   reg_wdata[18]       in        met2  1491.550
south 142   reg_wdata[1]        in        met2  1492.470
south 143   reg_wdata[23]       in        met2  1493.390
south 144   reg_wdata[26]       in        met2  1494.310
south 145   reg_wdata[27]       in        met2  1495.230
south 146   reg_wdata[28]       in        met2  1496.150
south 147   reg_wdata[31]       in        met2  1497.070
south 148   reg_wdata[9]        in        met2  1497.990
south 149   test_mode           in        met2  1498.910
===== ===== =================== ========= ===== =============
