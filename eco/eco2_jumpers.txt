# ======================================================================
# eco2_jumpers.txt    ECO 2: the drawn change, net by net
# ======================================================================
#
# Each NET gives the gate input that it protects, its routing as release
# 1.3's routed final DEF holds it (BEFORE) and the routing that replaces
# it (AFTER), in DEF NETS syntax (database units, 1000 a micron).
# eco/jumpers.py applies them and fails if a BEFORE text does not match.
#
# scan_enable_tree_0_1489_net: the driver (scan_enable_tree_0_1489, at
# y = 2021 to 2032 um) joins the net's long Metal4 run at x = 1234.08 um
# through a Metal5 hop at y = 2069.34 um. The run climbs to y = 2304 um,
# where fanout36793/A joins it from Metal3 (via at y = 2301.18 um), and
# goes on at x = 1235.04 um to fanout36794/A at y = 2412 um. Up to Metal4
# both gates saw the whole run, 343 um of Metal4, without the driver: the
# stricter antenna deck read 200.7 at fanout36793/A, over the rule of 200.
# The run now leaves Metal4 at y = 2298.24 um, 2.4 um below the Metal3
# via, and crosses on a Metal5 jumper to x = 1235.04 um, where a new
# Metal4 piece climbs to the old jog at y = 2304 um. Up to Metal4 the
# gates see only the 114 um from y = 2298.24 um up; the lower 229 um join
# them on Metal5, together with the driver. Tracks used: Metal5 at
# y = 2298.24 um (free from x = 1181 to 1257 um between the wires at
# y = 2296.56 and 2300.34 um) and Metal4 at x = 1235.04 um (free below
# y = 2304 um down to 2217.3 um, the next wires at x = 1234.08 and
# 1236.48 um).

NET scan_enable_tree_0_1489_net PIN fanout36793/A
BEFORE
      + ROUTED Metal4 ( 1234080 2304000 ) ( 1235040 * )
      NEW Metal2 ( 1226880 2300340 ) ( * 2301180 )
      NEW Metal3 ( 1226880 2301180 ) ( 1234080 * )
      NEW Metal3 ( 1232160 2412060 ) ( 1235040 * )
      NEW Metal2 ( 1232160 2412060 ) ( * 2413740 )
      NEW Metal3 ( 1232160 2037420 ) ( 1233120 * )
      NEW Metal4 ( 1233120 2037420 ) ( * 2069340 )
      NEW Metal5 ( 1233120 2069340 ) ( 1234080 * )
      NEW Metal3 ( 1219680 2031540 ) ( 1232160 * )
      NEW Metal2 ( 1232160 2021460 ) ( * 2037420 )
      NEW Metal4 ( 1234080 2069340 ) ( * 2304000 )
      NEW Metal4 ( 1235040 2304000 ) ( * 2412060 )
      NEW Metal1 ( 1226880 2300340 ) Via1_XY
      NEW Metal2 ( 1226880 2301180 ) Via2_YX
      NEW Metal3 ( 1234080 2301180 ) Via3_XY
      NEW Metal1 ( 1219680 2031540 ) Via1_XY
      NEW Metal2 ( 1219680 2031540 ) Via2_YX
      NEW Metal1 ( 1232160 2021460 ) Via1_YY
      NEW Metal3 ( 1235040 2412060 ) Via3_XY
      NEW Metal2 ( 1232160 2412060 ) Via2_YX
      NEW Metal1 ( 1232160 2413740 ) Via1_XY
      NEW Metal2 ( 1232160 2037420 ) Via2_YX
      NEW Metal3 ( 1233120 2037420 ) Via3_XY
      NEW Metal4 ( 1233120 2069340 ) Via4_YX
      NEW Metal4 ( 1234080 2069340 ) Via4_YX
      NEW Metal2 ( 1232160 2031540 ) Via2_YX
      NEW Metal4 ( 1234080 2301180 ) RECT ( -100 -575 100 0 )
      NEW Metal2 ( 1219680 2031540 ) RECT ( -100 -570 100 0 )
      NEW Metal2 ( 1232160 2031540 ) RECT ( -100 -570 100 0 )
AFTER
      + ROUTED Metal4 ( 1234080 2304000 ) ( 1235040 * )
      NEW Metal2 ( 1226880 2300340 ) ( * 2301180 )
      NEW Metal3 ( 1226880 2301180 ) ( 1234080 * )
      NEW Metal3 ( 1232160 2412060 ) ( 1235040 * )
      NEW Metal2 ( 1232160 2412060 ) ( * 2413740 )
      NEW Metal3 ( 1232160 2037420 ) ( 1233120 * )
      NEW Metal4 ( 1233120 2037420 ) ( * 2069340 )
      NEW Metal5 ( 1233120 2069340 ) ( 1234080 * )
      NEW Metal3 ( 1219680 2031540 ) ( 1232160 * )
      NEW Metal2 ( 1232160 2021460 ) ( * 2037420 )
      NEW Metal4 ( 1234080 2069340 ) ( * 2298240 )
      NEW Metal5 ( 1234080 2298240 ) ( 1235040 * )
      NEW Metal4 ( 1235040 2298240 ) ( * 2304000 )
      NEW Metal4 ( 1234080 2301180 ) ( * 2304000 )
      NEW Metal4 ( 1235040 2304000 ) ( * 2412060 )
      NEW Metal1 ( 1226880 2300340 ) Via1_XY
      NEW Metal2 ( 1226880 2301180 ) Via2_YX
      NEW Metal3 ( 1234080 2301180 ) Via3_XY
      NEW Metal1 ( 1219680 2031540 ) Via1_XY
      NEW Metal2 ( 1219680 2031540 ) Via2_YX
      NEW Metal1 ( 1232160 2021460 ) Via1_YY
      NEW Metal3 ( 1235040 2412060 ) Via3_XY
      NEW Metal2 ( 1232160 2412060 ) Via2_YX
      NEW Metal1 ( 1232160 2413740 ) Via1_XY
      NEW Metal2 ( 1232160 2037420 ) Via2_YX
      NEW Metal3 ( 1233120 2037420 ) Via3_XY
      NEW Metal4 ( 1233120 2069340 ) Via4_YX
      NEW Metal4 ( 1234080 2069340 ) Via4_YX
      NEW Metal4 ( 1234080 2298240 ) Via4_YX
      NEW Metal4 ( 1235040 2298240 ) Via4_YX
      NEW Metal2 ( 1232160 2031540 ) Via2_YX
      NEW Metal4 ( 1234080 2301180 ) RECT ( -100 -575 100 0 )
      NEW Metal2 ( 1219680 2031540 ) RECT ( -100 -570 100 0 )
      NEW Metal2 ( 1232160 2031540 ) RECT ( -100 -570 100 0 )
END
