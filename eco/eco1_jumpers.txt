# ======================================================================
# eco1_jumpers.txt    ECO 1: the drawn change, net by net
# ======================================================================
#
# Each NET gives the SRAM input that it protects, its routing as release
# 1.0's final DEF holds it (BEFORE) and the routing that replaces it
# (AFTER), in DEF NETS syntax (database units, 1000 a micron). eco1.py
# applies them and fails if a BEFORE text does not match.
#
# The jumper: the long Metal3 run from the driver ended on a via down to a
# Metal2 stub into the SRAM pin, so the gate inside the SRAM saw the whole
# Metal3 run before the driver's diffusion joined the net on Metal4. The
# run now ends on a via up to a short Metal4 leg beside the SRAM edge,
# which comes down through Metal3 (a pad of minimum area) to the same
# Metal2 stub. Up to Metal3 the gate sees only the stub and the pad; the
# long Metal3 joins it on Metal4, together with the driver.

NET net32951 PIN u_core.u_quadrant_0.u_ring.u_sram/A_ADDR[5]
BEFORE
      + ROUTED Metal3 ( 1428960 2436000 ) ( 1440960 * )
      NEW Metal2 ( 1260645 2520840 ) ( * 2521390 0 )
      NEW Metal2 ( 1260000 2520840 ) ( 1260645 * )
      NEW Metal2 ( 1260000 2516640 ) ( * 2520840 )
      NEW Metal3 ( 1260000 2516640 ) ( 1428960 * )
      NEW Metal4 ( 1428960 2436000 ) ( * 2516640 )
      NEW Metal3 ( 1428960 2436000 ) Via3_XY
      NEW Metal1 ( 1440960 2436000 ) Via1_XY
      NEW Metal2 ( 1440960 2436000 ) Via2_YX
      NEW Metal2 ( 1260000 2516640 ) Via2_YX
      NEW Metal3 ( 1428960 2516640 ) Via3_XY
      NEW Metal2 ( 1440960 2436000 ) RECT ( -100 -570 100 0 )
AFTER
      + ROUTED Metal3 ( 1428960 2436000 ) ( 1440960 * )
      NEW Metal2 ( 1260645 2520840 ) ( * 2521390 0 )
      NEW Metal2 ( 1260000 2520840 ) ( 1260645 * )
      NEW Metal4 ( 1260000 2516640 ) ( * 2520840 )
      NEW Metal3 ( 1260000 2516640 ) ( 1428960 * )
      NEW Metal4 ( 1428960 2436000 ) ( * 2516640 )
      NEW Metal3 ( 1428960 2436000 ) Via3_XY
      NEW Metal1 ( 1440960 2436000 ) Via1_XY
      NEW Metal2 ( 1440960 2436000 ) Via2_YX
      NEW Metal3 ( 1260000 2516640 ) Via3_XY
      NEW Metal3 ( 1428960 2516640 ) Via3_XY
      NEW Metal2 ( 1260000 2520840 ) Via2_YX
      NEW Metal3 ( 1260000 2520840 ) Via3_XY
      NEW Metal3 ( 1259640 2520840 ) ( 1260360 * )
      NEW Metal2 ( 1440960 2436000 ) RECT ( -100 -570 100 0 )
END

NET net34895 PIN u_core.u_quadrant_0.u_ring.u_sram/A_ADDR[6]
BEFORE
      + ROUTED Metal2 ( 1284615 2520840 ) ( * 2521390 0 )
      NEW Metal2 ( 1284615 2520840 ) ( 1285440 * )
      NEW Metal2 ( 1285440 2516220 ) ( * 2520840 )
      NEW Metal3 ( 1285440 2516220 ) ( 1395360 * )
      NEW Metal3 ( 1395360 2452380 ) ( 1396800 * )
      NEW Metal4 ( 1395360 2452380 ) ( * 2516220 )
      NEW Metal2 ( 1285440 2516220 ) Via2_YX
      NEW Metal3 ( 1395360 2516220 ) Via3_XY
      NEW Metal3 ( 1395360 2452380 ) Via3_XY
      NEW Metal1 ( 1396800 2452380 ) Via1_YY
      NEW Metal2 ( 1396800 2452380 ) Via2_YX
      NEW Metal2 ( 1396800 2452380 ) RECT ( -100 -570 100 0 )
AFTER
      + ROUTED Metal2 ( 1284615 2520840 ) ( * 2521390 0 )
      NEW Metal2 ( 1284615 2520840 ) ( 1285440 * )
      NEW Metal4 ( 1285440 2516220 ) ( * 2520840 )
      NEW Metal3 ( 1285440 2516220 ) ( 1395360 * )
      NEW Metal3 ( 1395360 2452380 ) ( 1396800 * )
      NEW Metal4 ( 1395360 2452380 ) ( * 2516220 )
      NEW Metal3 ( 1285440 2516220 ) Via3_XY
      NEW Metal3 ( 1395360 2516220 ) Via3_XY
      NEW Metal3 ( 1395360 2452380 ) Via3_XY
      NEW Metal1 ( 1396800 2452380 ) Via1_YY
      NEW Metal2 ( 1396800 2452380 ) Via2_YX
      NEW Metal2 ( 1285440 2520840 ) Via2_YX
      NEW Metal3 ( 1285440 2520840 ) Via3_XY
      NEW Metal3 ( 1285080 2520840 ) ( 1285800 * )
      NEW Metal2 ( 1396800 2452380 ) RECT ( -100 -570 100 0 )
END

NET net36903 PIN u_core.u_quadrant_2.u_slew.u_sram/A_ADDR[7]
BEFORE
      + ROUTED Metal4 ( 1841280 910140 ) ( * 925680 )
      NEW Metal2 ( 1743190 951720 ) ( * 952690 0 )
      NEW Metal2 ( 1743190 951720 ) ( 1743360 * )
      NEW Metal2 ( 1743360 925680 ) ( * 951720 )
      NEW Metal3 ( 1743360 925680 ) ( 1841280 * )
      NEW Metal1 ( 1841280 910140 ) Via1_XY
      NEW Metal2 ( 1841280 910140 ) Via2_YX
      NEW Metal3 ( 1841280 910140 ) Via3_XY
      NEW Metal3 ( 1841280 925680 ) Via3_XY
      NEW Metal2 ( 1743360 925680 ) Via2_YX
      NEW Metal2 ( 1841280 910140 ) RECT ( -100 -570 100 0 )
      NEW Metal3 ( 1841280 910140 ) RECT ( -570 -100 0 100 )
AFTER
      + ROUTED Metal4 ( 1841280 910140 ) ( * 925680 )
      NEW Metal2 ( 1743190 951720 ) ( * 952690 0 )
      NEW Metal2 ( 1743190 951720 ) ( 1743360 * )
      NEW Metal4 ( 1743360 925680 ) ( * 951720 )
      NEW Metal3 ( 1743360 925680 ) ( 1841280 * )
      NEW Metal1 ( 1841280 910140 ) Via1_XY
      NEW Metal2 ( 1841280 910140 ) Via2_YX
      NEW Metal3 ( 1841280 910140 ) Via3_XY
      NEW Metal3 ( 1841280 925680 ) Via3_XY
      NEW Metal3 ( 1743360 925680 ) Via3_XY
      NEW Metal2 ( 1743360 951720 ) Via2_YX
      NEW Metal3 ( 1743360 951720 ) Via3_XY
      NEW Metal3 ( 1743000 951720 ) ( 1743720 * )
      NEW Metal2 ( 1841280 910140 ) RECT ( -100 -570 100 0 )
      NEW Metal3 ( 1841280 910140 ) RECT ( -570 -100 0 100 )
END
