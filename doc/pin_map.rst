.. generated from trial layout fp7 of run record r08 by: python3 scripts/pin_map.py --def build/fp7/2_pins.def --source 'trial layout fp7 of run record r08' --out doc/pin_map.rst

Pin map
=======

Pins of trial layout fp7 of run record r08, read from
``build/fp7/2_pins.def``, with a die of 1610.36 x 2574.56 um. A position is
the middle of the pin in um from the south-west corner of the die, northwards
on the west and east edges and eastwards on the south and north edges. The
order counts in the same direction from 1.

Buses
-----

===== =================== ==== ========= ========
edge  bus                 pins from (um) to (um)
===== =================== ==== ========= ========
west  mac_handle          64   555.220   2362.660
west  mac_frag            16   571.540   2423.860
west  mac_smd             32   576.980   2415.700
west  mac_ready           8    578.340   2338.180
west  mac_valid           8    579.700   2340.900
west  mac_sop             8    582.420   2422.500
west  mac_err             8    587.860   2370.820
west  mac_eop             8    596.020   2389.860
west  mac_odd             8    597.380   2417.060
west  mac_data            128  704.820   2466.020
east  out_data            128  691.220   1883.260
east  out_verdict_yellow  1    1214.140  1214.140
east  out_verdict_valid   1    1222.300  1222.300
east  out_verdict_port    3    1230.460  1246.780
east  out_verdict_pass    1    1254.940  1254.940
east  out_verdict_express 1    1263.100  1263.100
east  out_valid           1    1271.260  1271.260
east  out_sof             1    1279.420  1279.420
east  out_ready           1    1287.580  1287.580
east  out_port            3    1295.740  1312.060
east  out_express         1    1320.220  1320.220
east  out_eof             1    1328.380  1328.380
east  out_bytes           4    1336.540  1361.020
south scan_in             8    20.470    1373.790
south scan_en             1    137.310   137.310
south scan_out            8    236.670   1372.870
south gate_state          32   517.270   612.030
south clk_core            1    805.230   805.230
south evt_handle          8    823.630   849.390
south evt_code            4    824.550   852.150
south evt_port            3    853.070   854.910
south evt_valid           1    859.510   859.510
south test_mode           1    960.710   960.710
south reg_addr            12   990.150   1070.190
south reg_wdata           32   1010.390  1110.670
south reg_write           1    1033.390  1033.390
south reg_req             1    1069.270  1069.270
south reg_ack             1    1137.350  1137.350
south rst_core_n          1    1145.630  1145.630
south reg_rdata           32   1148.390  1268.910
south clk_reg             1    1170.470  1170.470
south rst_reg_n           1    1172.310  1172.310
===== =================== ==== ========= ========

Pins
----

584 pins: 288 west, 147 east, 149 south, 0 north.

===== ===== =================== ========= ===== =============
edge  order pin                 direction layer position (um)
===== ===== =================== ========= ===== =============
west  1     mac_handle[57]      in        met3  555.220
west  2     mac_handle[63]      in        met3  556.580
west  3     mac_handle[58]      in        met3  557.940
west  4     mac_handle[56]      in        met3  559.300
west  5     mac_handle[61]      in        met3  560.660
west  6     mac_handle[59]      in        met3  564.740
west  7     mac_handle[60]      in        met3  566.100
west  8     mac_handle[62]      in        met3  568.820
west  9     mac_frag[15]        in        met3  571.540
west  10    mac_frag[14]        in        met3  575.620
west  11    mac_smd[28]         in        met3  576.980
west  12    mac_ready[7]        out       met3  578.340
west  13    mac_valid[7]        in        met3  579.700
west  14    mac_sop[7]          in        met3  582.420
west  15    mac_smd[30]         in        met3  583.780
west  16    mac_err[7]          in        met3  587.860
west  17    mac_smd[31]         in        met3  589.220
west  18    mac_smd[29]         in        met3  590.580
west  19    mac_eop[7]          in        met3  596.020
west  20    mac_odd[7]          in        met3  597.380
west  21    mac_data[112]       in        met3  704.820
west  22    mac_data[126]       in        met3  711.620
west  23    mac_data[115]       in        met3  717.060
west  24    mac_data[118]       in        met3  719.780
west  25    mac_data[116]       in        met3  725.220
west  26    mac_data[113]       in        met3  726.580
west  27    mac_data[127]       in        met3  733.380
west  28    mac_data[119]       in        met3  740.180
west  29    mac_data[125]       in        met3  741.540
west  30    mac_data[122]       in        met3  746.980
west  31    mac_data[114]       in        met3  749.700
west  32    mac_data[117]       in        met3  752.420
west  33    mac_data[120]       in        met3  755.140
west  34    mac_data[124]       in        met3  756.500
west  35    mac_data[123]       in        met3  757.860
west  36    mac_data[121]       in        met3  759.220
west  37    mac_handle[51]      in        met3  832.660
west  38    mac_handle[49]      in        met3  834.020
west  39    mac_handle[53]      in        met3  835.380
west  40    mac_handle[52]      in        met3  836.740
west  41    mac_handle[48]      in        met3  838.100
west  42    mac_handle[55]      in        met3  840.820
west  43    mac_handle[50]      in        met3  844.900
west  44    mac_handle[54]      in        met3  846.260
west  45    mac_err[6]          in        met3  859.860
west  46    mac_frag[12]        in        met3  866.660
west  47    mac_frag[13]        in        met3  868.020
west  48    mac_smd[27]         in        met3  870.740
west  49    mac_smd[24]         in        met3  873.460
west  50    mac_smd[26]         in        met3  877.540
west  51    mac_smd[25]         in        met3  878.900
west  52    mac_odd[6]          in        met3  884.340
west  53    mac_ready[6]        out       met3  885.700
west  54    mac_valid[6]        in        met3  888.420
west  55    mac_sop[6]          in        met3  889.780
west  56    mac_eop[6]          in        met3  891.140
west  57    mac_data[98]        in        met3  897.940
west  58    mac_data[100]       in        met3  899.300
west  59    mac_data[99]        in        met3  900.660
west  60    mac_data[103]       in        met3  904.740
west  61    mac_data[97]        in        met3  906.100
west  62    mac_data[102]       in        met3  910.180
west  63    mac_data[101]       in        met3  911.540
west  64    mac_data[96]        in        met3  912.900
west  65    mac_data[107]       in        met3  916.980
west  66    mac_data[106]       in        met3  918.340
west  67    mac_data[110]       in        met3  919.700
west  68    mac_data[109]       in        met3  922.420
west  69    mac_data[105]       in        met3  923.780
west  70    mac_data[108]       in        met3  925.140
west  71    mac_data[104]       in        met3  926.500
west  72    mac_data[111]       in        met3  927.860
west  73    mac_handle[47]      in        met3  1076.100
west  74    mac_handle[46]      in        met3  1077.460
west  75    mac_handle[42]      in        met3  1078.820
west  76    mac_handle[41]      in        met3  1080.180
west  77    mac_handle[40]      in        met3  1081.540
west  78    mac_handle[43]      in        met3  1082.900
west  79    mac_handle[44]      in        met3  1085.620
west  80    mac_err[5]          in        met3  1086.980
west  81    mac_handle[45]      in        met3  1088.340
west  82    mac_smd[20]         in        met3  1093.780
west  83    mac_smd[22]         in        met3  1095.140
west  84    mac_smd[23]         in        met3  1096.500
west  85    mac_frag[10]        in        met3  1099.220
west  86    mac_smd[21]         in        met3  1103.300
west  87    mac_eop[5]          in        met3  1104.660
west  88    mac_frag[11]        in        met3  1107.380
west  89    mac_sop[5]          in        met3  1108.740
west  90    mac_ready[5]        out       met3  1110.100
west  91    mac_data[80]        in        met3  1111.460
west  92    mac_odd[5]          in        met3  1112.820
west  93    mac_valid[5]        in        met3  1114.180
west  94    mac_data[84]        in        met3  1115.540
west  95    mac_data[83]        in        met3  1116.900
west  96    mac_data[87]        in        met3  1119.620
west  97    mac_data[82]        in        met3  1123.700
west  98    mac_data[81]        in        met3  1125.060
west  99    mac_data[85]        in        met3  1129.140
west  100   mac_data[95]        in        met3  1130.500
west  101   mac_data[86]        in        met3  1131.860
west  102   mac_data[93]        in        met3  1134.580
west  103   mac_data[94]        in        met3  1135.940
west  104   mac_data[91]        in        met3  1141.380
west  105   mac_data[90]        in        met3  1142.740
west  106   mac_data[92]        in        met3  1144.100
west  107   mac_data[88]        in        met3  1145.460
west  108   mac_data[89]        in        met3  1146.820
west  109   mac_ready[4]        out       met3  1304.580
west  110   mac_valid[4]        in        met3  1305.940
west  111   mac_handle[36]      in        met3  1314.100
west  112   mac_handle[32]      in        met3  1318.180
west  113   mac_handle[33]      in        met3  1320.900
west  114   mac_handle[37]      in        met3  1324.980
west  115   mac_handle[39]      in        met3  1331.780
west  116   mac_handle[35]      in        met3  1334.500
west  117   mac_handle[38]      in        met3  1339.940
west  118   mac_err[4]          in        met3  1342.660
west  119   mac_handle[34]      in        met3  1348.100
west  120   mac_frag[8]         in        met3  1354.900
west  121   mac_frag[9]         in        met3  1361.700
west  122   mac_smd[17]         in        met3  1368.500
west  123   mac_smd[16]         in        met3  1375.300
west  124   mac_smd[18]         in        met3  1380.740
west  125   mac_smd[19]         in        met3  1384.820
west  126   mac_eop[4]          in        met3  1390.260
west  127   mac_sop[4]          in        met3  1391.620
west  128   mac_odd[4]          in        met3  1395.700
west  129   mac_data[69]        in        met3  1399.780
west  130   mac_data[67]        in        met3  1402.500
west  131   mac_data[73]        in        met3  1405.220
west  132   mac_data[70]        in        met3  1410.660
west  133   mac_data[79]        in        met3  1412.020
west  134   mac_data[66]        in        met3  1413.380
west  135   mac_data[71]        in        met3  1418.820
west  136   mac_data[77]        in        met3  1421.540
west  137   mac_data[65]        in        met3  1424.260
west  138   mac_data[78]        in        met3  1426.980
west  139   mac_data[74]        in        met3  1431.060
west  140   mac_data[75]        in        met3  1433.780
west  141   mac_data[72]        in        met3  1436.500
west  142   mac_data[76]        in        met3  1440.580
west  143   mac_data[68]        in        met3  1441.940
west  144   mac_data[64]        in        met3  1443.300
west  145   mac_handle[27]      in        met3  1564.340
west  146   mac_handle[25]      in        met3  1565.700
west  147   mac_handle[26]      in        met3  1567.060
west  148   mac_handle[31]      in        met3  1569.780
west  149   mac_handle[24]      in        met3  1571.140
west  150   mac_handle[28]      in        met3  1576.580
west  151   mac_handle[29]      in        met3  1577.940
west  152   mac_handle[30]      in        met3  1582.020
west  153   mac_frag[7]         in        met3  1586.100
west  154   mac_frag[6]         in        met3  1591.540
west  155   mac_smd[12]         in        met3  1592.900
west  156   mac_smd[14]         in        met3  1598.340
west  157   mac_smd[13]         in        met3  1599.700
west  158   mac_ready[3]        out       met3  1605.140
west  159   mac_valid[3]        in        met3  1606.500
west  160   mac_smd[15]         in        met3  1607.860
west  161   mac_err[3]          in        met3  1613.300
west  162   mac_eop[3]          in        met3  1614.660
west  163   mac_sop[3]          in        met3  1620.100
west  164   mac_odd[3]          in        met3  1625.540
west  165   mac_data[57]        in        met3  1728.900
west  166   mac_data[52]        in        met3  1734.340
west  167   mac_data[49]        in        met3  1739.780
west  168   mac_data[56]        in        met3  1743.860
west  169   mac_data[54]        in        met3  1747.940
west  170   mac_data[60]        in        met3  1753.380
west  171   mac_data[48]        in        met3  1756.100
west  172   mac_data[62]        in        met3  1761.540
west  173   mac_data[59]        in        met3  1766.980
west  174   mac_data[50]        in        met3  1768.340
west  175   mac_data[53]        in        met3  1773.780
west  176   mac_data[61]        in        met3  1775.140
west  177   mac_data[51]        in        met3  1779.220
west  178   mac_data[63]        in        met3  1780.580
west  179   mac_data[58]        in        met3  1781.940
west  180   mac_data[55]        in        met3  1783.300
west  181   mac_handle[21]      in        met3  1840.420
west  182   mac_handle[22]      in        met3  1841.780
west  183   mac_handle[19]      in        met3  1843.140
west  184   mac_handle[20]      in        met3  1844.500
west  185   mac_handle[17]      in        met3  1848.580
west  186   mac_handle[18]      in        met3  1849.940
west  187   mac_handle[16]      in        met3  1855.380
west  188   mac_handle[23]      in        met3  1858.100
west  189   mac_frag[5]         in        met3  1863.540
west  190   mac_frag[4]         in        met3  1864.900
west  191   mac_smd[8]          in        met3  1871.700
west  192   mac_err[2]          in        met3  1873.060
west  193   mac_smd[10]         in        met3  1878.500
west  194   mac_smd[9]          in        met3  1879.860
west  195   mac_sop[2]          in        met3  1886.660
west  196   mac_smd[11]         in        met3  1888.020
west  197   mac_ready[2]        out       met3  1896.180
west  198   mac_valid[2]        in        met3  1902.980
west  199   mac_eop[2]          in        met3  1904.340
west  200   mac_odd[2]          in        met3  1909.780
west  201   mac_data[47]        in        met3  1916.580
west  202   mac_data[46]        in        met3  1917.940
west  203   mac_data[43]        in        met3  1923.380
west  204   mac_data[45]        in        met3  1927.460
west  205   mac_data[42]        in        met3  1932.900
west  206   mac_data[41]        in        met3  1934.260
west  207   mac_data[44]        in        met3  1939.700
west  208   mac_data[40]        in        met3  1942.420
west  209   mac_data[33]        in        met3  1949.220
west  210   mac_data[37]        in        met3  1950.580
west  211   mac_data[38]        in        met3  1957.380
west  212   mac_data[35]        in        met3  1960.100
west  213   mac_data[32]        in        met3  1965.540
west  214   mac_data[34]        in        met3  1966.900
west  215   mac_data[36]        in        met3  1968.260
west  216   mac_data[39]        in        met3  1969.620
west  217   mac_handle[8]       in        met3  2078.420
west  218   mac_handle[13]      in        met3  2079.780
west  219   mac_handle[9]       in        met3  2081.140
west  220   mac_handle[11]      in        met3  2082.500
west  221   mac_handle[14]      in        met3  2083.860
west  222   mac_handle[10]      in        met3  2086.580
west  223   mac_handle[12]      in        met3  2089.300
west  224   mac_handle[15]      in        met3  2092.020
west  225   mac_ready[1]        out       met3  2101.540
west  226   mac_valid[1]        in        met3  2102.900
west  227   mac_err[1]          in        met3  2105.620
west  228   mac_frag[3]         in        met3  2108.340
west  229   mac_smd[6]          in        met3  2115.140
west  230   mac_frag[2]         in        met3  2116.500
west  231   mac_data[16]        in        met3  2120.580
west  232   mac_smd[5]          in        met3  2121.940
west  233   mac_data[18]        in        met3  2123.300
west  234   mac_smd[7]          in        met3  2127.380
west  235   mac_data[17]        in        met3  2128.740
west  236   mac_data[29]        in        met3  2131.460
west  237   mac_eop[1]          in        met3  2132.820
west  238   mac_data[24]        in        met3  2136.900
west  239   mac_smd[4]          in        met3  2138.260
west  240   mac_data[22]        in        met3  2139.620
west  241   mac_data[26]        in        met3  2145.060
west  242   mac_odd[1]          in        met3  2146.420
west  243   mac_data[20]        in        met3  2147.780
west  244   mac_sop[1]          in        met3  2151.860
west  245   mac_data[19]        in        met3  2153.220
west  246   mac_data[31]        in        met3  2155.940
west  247   mac_data[27]        in        met3  2160.020
west  248   mac_data[21]        in        met3  2162.740
west  249   mac_data[30]        in        met3  2165.460
west  250   mac_data[23]        in        met3  2166.820
west  251   mac_data[28]        in        met3  2168.180
west  252   mac_data[25]        in        met3  2169.540
west  253   mac_ready[0]        out       met3  2338.180
west  254   mac_valid[0]        in        met3  2340.900
west  255   mac_handle[2]       in        met3  2344.980
west  256   mac_handle[1]       in        met3  2346.340
west  257   mac_handle[7]       in        met3  2347.700
west  258   mac_handle[3]       in        met3  2350.420
west  259   mac_handle[4]       in        met3  2353.140
west  260   mac_handle[6]       in        met3  2357.220
west  261   mac_handle[5]       in        met3  2361.300
west  262   mac_handle[0]       in        met3  2362.660
west  263   mac_err[0]          in        met3  2370.820
west  264   mac_smd[3]          in        met3  2377.620
west  265   mac_eop[0]          in        met3  2389.860
west  266   mac_smd[1]          in        met3  2396.660
west  267   mac_smd[2]          in        met3  2404.820
west  268   mac_frag[0]         in        met3  2410.260
west  269   mac_smd[0]          in        met3  2415.700
west  270   mac_odd[0]          in        met3  2417.060
west  271   mac_sop[0]          in        met3  2422.500
west  272   mac_frag[1]         in        met3  2423.860
west  273   mac_data[1]         in        met3  2427.940
west  274   mac_data[13]        in        met3  2430.660
west  275   mac_data[10]        in        met3  2432.020
west  276   mac_data[2]         in        met3  2437.460
west  277   mac_data[15]        in        met3  2438.820
west  278   mac_data[11]        in        met3  2440.180
west  279   mac_data[6]         in        met3  2446.980
west  280   mac_data[3]         in        met3  2448.340
west  281   mac_data[0]         in        met3  2449.700
west  282   mac_data[5]         in        met3  2453.780
west  283   mac_data[9]         in        met3  2455.140
west  284   mac_data[8]         in        met3  2459.220
west  285   mac_data[4]         in        met3  2461.940
west  286   mac_data[12]        in        met3  2463.300
west  287   mac_data[14]        in        met3  2464.660
west  288   mac_data[7]         in        met3  2466.020
east  1     out_data[31]        out       met3  691.220
east  2     out_data[63]        out       met3  699.380
east  3     out_data[95]        out       met3  707.540
east  4     out_data[127]       out       met3  715.700
east  5     out_data[30]        out       met3  723.860
east  6     out_data[62]        out       met3  732.020
east  7     out_data[94]        out       met3  740.180
east  8     out_data[126]       out       met3  748.340
east  9     out_data[29]        out       met3  756.500
east  10    out_data[61]        out       met3  764.660
east  11    out_data[93]        out       met3  772.820
east  12    out_data[125]       out       met3  780.980
east  13    out_data[28]        out       met3  789.140
east  14    out_data[60]        out       met3  797.300
east  15    out_data[92]        out       met3  805.460
east  16    out_data[124]       out       met3  813.620
east  17    out_data[27]        out       met3  821.780
east  18    out_data[59]        out       met3  829.940
east  19    out_data[91]        out       met3  838.100
east  20    out_data[123]       out       met3  846.260
east  21    out_data[26]        out       met3  854.420
east  22    out_data[58]        out       met3  862.580
east  23    out_data[90]        out       met3  870.740
east  24    out_data[122]       out       met3  878.900
east  25    out_data[25]        out       met3  887.060
east  26    out_data[57]        out       met3  895.220
east  27    out_data[89]        out       met3  903.380
east  28    out_data[121]       out       met3  911.540
east  29    out_data[24]        out       met3  919.700
east  30    out_data[56]        out       met3  927.860
east  31    out_data[88]        out       met3  936.020
east  32    out_data[120]       out       met3  944.180
east  33    out_data[23]        out       met3  952.340
east  34    out_data[55]        out       met3  960.500
east  35    out_data[87]        out       met3  968.660
east  36    out_data[119]       out       met3  976.820
east  37    out_data[22]        out       met3  984.980
east  38    out_data[54]        out       met3  993.140
east  39    out_data[86]        out       met3  1001.300
east  40    out_data[118]       out       met3  1009.460
east  41    out_data[21]        out       met3  1017.620
east  42    out_data[53]        out       met3  1025.780
east  43    out_data[85]        out       met3  1033.940
east  44    out_data[117]       out       met3  1042.100
east  45    out_data[20]        out       met3  1050.260
east  46    out_data[52]        out       met3  1058.420
east  47    out_data[84]        out       met3  1066.580
east  48    out_data[116]       out       met3  1074.740
east  49    out_data[19]        out       met3  1082.900
east  50    out_data[51]        out       met3  1091.060
east  51    out_data[83]        out       met3  1099.220
east  52    out_data[115]       out       met3  1107.380
east  53    out_data[18]        out       met3  1115.540
east  54    out_data[50]        out       met3  1123.700
east  55    out_data[82]        out       met3  1131.860
east  56    out_data[114]       out       met3  1140.020
east  57    out_data[17]        out       met3  1148.180
east  58    out_data[49]        out       met3  1156.340
east  59    out_data[81]        out       met3  1164.500
east  60    out_data[113]       out       met3  1172.660
east  61    out_data[16]        out       met3  1180.820
east  62    out_data[48]        out       met3  1189.660
east  63    out_data[80]        out       met3  1197.820
east  64    out_data[112]       out       met3  1205.980
east  65    out_verdict_yellow  out       met3  1214.140
east  66    out_verdict_valid   out       met3  1222.300
east  67    out_verdict_port[2] out       met3  1230.460
east  68    out_verdict_port[1] out       met3  1238.620
east  69    out_verdict_port[0] out       met3  1246.780
east  70    out_verdict_pass    out       met3  1254.940
east  71    out_verdict_express out       met3  1263.100
east  72    out_valid           out       met3  1271.260
east  73    out_sof             out       met3  1279.420
east  74    out_ready           in        met3  1287.580
east  75    out_port[2]         out       met3  1295.740
east  76    out_port[1]         out       met3  1303.900
east  77    out_port[0]         out       met3  1312.060
east  78    out_express         out       met3  1320.220
east  79    out_eof             out       met3  1328.380
east  80    out_bytes[3]        out       met3  1336.540
east  81    out_bytes[2]        out       met3  1344.700
east  82    out_bytes[1]        out       met3  1352.860
east  83    out_bytes[0]        out       met3  1361.020
east  84    out_data[15]        out       met3  1369.180
east  85    out_data[47]        out       met3  1377.340
east  86    out_data[79]        out       met3  1385.500
east  87    out_data[111]       out       met3  1393.660
east  88    out_data[14]        out       met3  1401.820
east  89    out_data[46]        out       met3  1409.980
east  90    out_data[78]        out       met3  1418.140
east  91    out_data[110]       out       met3  1426.300
east  92    out_data[13]        out       met3  1434.460
east  93    out_data[45]        out       met3  1442.620
east  94    out_data[77]        out       met3  1450.780
east  95    out_data[109]       out       met3  1458.940
east  96    out_data[12]        out       met3  1467.100
east  97    out_data[44]        out       met3  1475.260
east  98    out_data[76]        out       met3  1483.420
east  99    out_data[108]       out       met3  1491.580
east  100   out_data[11]        out       met3  1499.740
east  101   out_data[43]        out       met3  1507.900
east  102   out_data[75]        out       met3  1516.060
east  103   out_data[107]       out       met3  1524.220
east  104   out_data[10]        out       met3  1532.380
east  105   out_data[42]        out       met3  1540.540
east  106   out_data[74]        out       met3  1548.700
east  107   out_data[106]       out       met3  1556.860
east  108   out_data[9]         out       met3  1565.020
east  109   out_data[41]        out       met3  1573.180
east  110   out_data[73]        out       met3  1581.340
east  111   out_data[105]       out       met3  1589.500
east  112   out_data[8]         out       met3  1597.660
east  113   out_data[40]        out       met3  1605.820
east  114   out_data[72]        out       met3  1613.980
east  115   out_data[104]       out       met3  1622.140
east  116   out_data[7]         out       met3  1630.300
east  117   out_data[39]        out       met3  1638.460
east  118   out_data[71]        out       met3  1646.620
east  119   out_data[103]       out       met3  1654.780
east  120   out_data[6]         out       met3  1662.940
east  121   out_data[38]        out       met3  1671.100
east  122   out_data[70]        out       met3  1679.260
east  123   out_data[102]       out       met3  1687.420
east  124   out_data[5]         out       met3  1695.580
east  125   out_data[37]        out       met3  1703.740
east  126   out_data[69]        out       met3  1711.900
east  127   out_data[101]       out       met3  1720.060
east  128   out_data[4]         out       met3  1728.220
east  129   out_data[36]        out       met3  1736.380
east  130   out_data[68]        out       met3  1744.540
east  131   out_data[100]       out       met3  1752.700
east  132   out_data[3]         out       met3  1760.860
east  133   out_data[35]        out       met3  1769.020
east  134   out_data[67]        out       met3  1777.180
east  135   out_data[99]        out       met3  1785.340
east  136   out_data[2]         out       met3  1793.500
east  137   out_data[34]        out       met3  1801.660
east  138   out_data[66]        out       met3  1809.820
east  139   out_data[98]        out       met3  1817.980
east  140   out_data[1]         out       met3  1826.140
east  141   out_data[33]        out       met3  1834.300
east  142   out_data[65]        out       met3  1842.460
east  143   out_data[97]        out       met3  1850.620
east  144   out_data[0]         out       met3  1858.780
east  145   out_data[32]        out       met3  1866.940
east  146   out_data[64]        out       met3  1875.100
east  147   out_data[96]        out       met3  1883.260
south 1     scan_in[7]          in        met2  20.470
south 2     scan_in[0]          in        met2  22.310
south 3     scan_en             in        met2  137.310
south 4     scan_out[0]         out       met2  236.670
south 5     scan_in[1]          in        met2  237.590
south 6     scan_out[1]         out       met2  463.910
south 7     scan_in[2]          in        met2  464.830
south 8     gate_state[24]      in        met2  517.270
south 9     gate_state[20]      in        met2  518.190
south 10    gate_state[26]      in        met2  519.110
south 11    gate_state[27]      in        met2  520.030
south 12    gate_state[12]      in        met2  524.630
south 13    gate_state[14]      in        met2  527.390
south 14    gate_state[16]      in        met2  532.910
south 15    gate_state[22]      in        met2  539.350
south 16    gate_state[0]       in        met2  541.190
south 17    gate_state[15]      in        met2  549.470
south 18    gate_state[23]      in        met2  554.070
south 19    gate_state[30]      in        met2  556.830
south 20    gate_state[18]      in        met2  557.750
south 21    gate_state[19]      in        met2  560.510
south 22    gate_state[25]      in        met2  561.430
south 23    gate_state[17]      in        met2  563.270
south 24    gate_state[13]      in        met2  564.190
south 25    gate_state[21]      in        met2  566.030
south 26    gate_state[1]       in        met2  568.790
south 27    gate_state[29]      in        met2  569.710
south 28    gate_state[28]      in        met2  571.550
south 29    gate_state[9]       in        met2  572.470
south 30    gate_state[5]       in        met2  576.150
south 31    gate_state[2]       in        met2  578.910
south 32    gate_state[31]      in        met2  584.430
south 33    gate_state[3]       in        met2  587.190
south 34    gate_state[10]      in        met2  594.550
south 35    gate_state[11]      in        met2  596.390
south 36    gate_state[8]       in        met2  604.670
south 37    gate_state[6]       in        met2  605.590
south 38    gate_state[7]       in        met2  606.510
south 39    gate_state[4]       in        met2  612.030
south 40    scan_out[7]         out       met2  622.150
south 41    scan_out[2]         out       met2  656.190
south 42    scan_in[3]          in        met2  692.070
south 43    scan_out[3]         out       met2  779.470
south 44    clk_core            in        met2  805.230
south 45    evt_handle[0]       out       met2  823.630
south 46    evt_code[1]         out       met2  824.550
south 47    evt_code[2]         out       met2  825.470
south 48    evt_code[0]         out       met2  826.390
south 49    evt_handle[3]       out       met2  833.750
south 50    evt_handle[1]       out       met2  835.590
south 51    evt_handle[5]       out       met2  838.350
south 52    evt_handle[6]       out       met2  839.270
south 53    evt_handle[7]       out       met2  842.950
south 54    evt_handle[4]       out       met2  844.790
south 55    evt_handle[2]       out       met2  849.390
south 56    evt_code[3]         out       met2  852.150
south 57    evt_port[1]         out       met2  853.070
south 58    evt_port[2]         out       met2  853.990
south 59    evt_port[0]         out       met2  854.910
south 60    evt_valid           out       met2  859.510
south 61    scan_in[4]          in        met2  919.310
south 62    test_mode           in        met2  960.710
south 63    scan_out[4]         out       met2  987.390
south 64    reg_addr[5]         in        met2  990.150
south 65    reg_addr[7]         in        met2  991.070
south 66    reg_addr[6]         in        met2  991.990
south 67    reg_addr[4]         in        met2  992.910
south 68    reg_addr[2]         in        met2  995.670
south 69    reg_addr[3]         in        met2  996.590
south 70    reg_addr[1]         in        met2  1002.110
south 71    reg_addr[8]         in        met2  1003.030
south 72    reg_addr[0]         in        met2  1003.950
south 73    reg_wdata[21]       in        met2  1010.390
south 74    reg_wdata[16]       in        met2  1011.310
south 75    reg_wdata[20]       in        met2  1012.230
south 76    reg_wdata[22]       in        met2  1013.150
south 77    reg_wdata[17]       in        met2  1019.590
south 78    reg_wdata[23]       in        met2  1020.510
south 79    reg_wdata[19]       in        met2  1026.030
south 80    reg_wdata[18]       in        met2  1026.950
south 81    reg_wdata[15]       in        met2  1028.790
south 82    reg_write           in        met2  1033.390
south 83    reg_wdata[24]       in        met2  1036.150
south 84    reg_wdata[31]       in        met2  1037.070
south 85    reg_wdata[25]       in        met2  1037.990
south 86    reg_wdata[26]       in        met2  1044.430
south 87    reg_wdata[28]       in        met2  1046.270
south 88    reg_wdata[30]       in        met2  1050.870
south 89    reg_wdata[27]       in        met2  1052.710
south 90    reg_wdata[29]       in        met2  1056.390
south 91    reg_addr[10]        in        met2  1061.910
south 92    reg_addr[11]        in        met2  1063.750
south 93    reg_wdata[12]       in        met2  1065.590
south 94    reg_wdata[10]       in        met2  1068.350
south 95    reg_req             in        met2  1069.270
south 96    reg_addr[9]         in        met2  1070.190
south 97    reg_wdata[8]        in        met2  1072.030
south 98    reg_wdata[13]       in        met2  1077.550
south 99    reg_wdata[11]       in        met2  1078.470
south 100   reg_wdata[6]        in        met2  1079.390
south 101   reg_wdata[9]        in        met2  1085.830
south 102   reg_wdata[14]       in        met2  1087.670
south 103   reg_wdata[7]        in        met2  1089.510
south 104   reg_wdata[2]        in        met2  1095.030
south 105   reg_wdata[0]        in        met2  1095.950
south 106   reg_wdata[4]        in        met2  1100.550
south 107   reg_wdata[1]        in        met2  1106.070
south 108   reg_wdata[5]        in        met2  1106.990
south 109   reg_wdata[3]        in        met2  1110.670
south 110   reg_ack             out       met2  1137.350
south 111   rst_core_n          in        met2  1145.630
south 112   scan_in[5]          in        met2  1146.550
south 113   reg_rdata[31]       out       met2  1148.390
south 114   reg_rdata[29]       out       met2  1149.310
south 115   reg_rdata[26]       out       met2  1152.990
south 116   reg_rdata[27]       out       met2  1154.830
south 117   reg_rdata[24]       out       met2  1164.950
south 118   reg_rdata[23]       out       met2  1165.870
south 119   reg_rdata[25]       out       met2  1167.710
south 120   clk_reg             in        met2  1170.470
south 121   rst_reg_n           in        met2  1172.310
south 122   reg_rdata[22]       out       met2  1174.150
south 123   reg_rdata[21]       out       met2  1175.070
south 124   reg_rdata[30]       out       met2  1180.590
south 125   reg_rdata[18]       out       met2  1181.510
south 126   scan_out[5]         out       met2  1184.270
south 127   reg_rdata[28]       out       met2  1186.110
south 128   reg_rdata[16]       out       met2  1187.030
south 129   reg_rdata[17]       out       met2  1193.470
south 130   reg_rdata[0]        out       met2  1194.390
south 131   reg_rdata[20]       out       met2  1199.910
south 132   reg_rdata[19]       out       met2  1200.830
south 133   reg_rdata[13]       out       met2  1207.270
south 134   reg_rdata[14]       out       met2  1209.110
south 135   reg_rdata[12]       out       met2  1213.710
south 136   reg_rdata[15]       out       met2  1218.310
south 137   reg_rdata[6]        out       met2  1221.990
south 138   reg_rdata[11]       out       met2  1232.110
south 139   reg_rdata[10]       out       met2  1233.950
south 140   reg_rdata[1]        out       met2  1239.470
south 141   reg_rdata[9]        out       met2  1244.070
south 142   reg_rdata[8]        out       met2  1251.430
south 143   reg_rdata[7]        out       met2  1265.230
south 144   reg_rdata[5]        out       met2  1266.150
south 145   reg_rdata[3]        out       met2  1267.070
south 146   reg_rdata[4]        out       met2  1267.990
south 147   reg_rdata[2]        out       met2  1268.910
south 148   scan_out[6]         out       met2  1372.870
south 149   scan_in[6]          in        met2  1373.790
===== ===== =================== ========= ===== =============
