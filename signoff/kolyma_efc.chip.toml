# the ten core supply pads, where their joins leave the pads for the ring,
# one point on each strip of a join
[power]
sources.VDD = [["TopMetal2", 1024.67, 286.5], ["TopMetal2", 1048.0, 286.5], ["TopMetal2", 1071.33, 286.5],
               ["TopMetal2", 1536.67, 286.5], ["TopMetal2", 1560.0, 286.5], ["TopMetal2", 1583.33, 286.5],
               ["TopMetal2", 376.67, 3734.5], ["TopMetal2", 400.0, 3734.5], ["TopMetal2", 423.33, 3734.5],
               ["TopMetal2", 1096.67, 3734.5], ["TopMetal2", 1120.0, 3734.5], ["TopMetal2", 1143.33, 3734.5],
               ["TopMetal2", 1816.67, 3734.5], ["TopMetal2", 1840.0, 3734.5], ["TopMetal2", 1863.33, 3734.5]]
sources.VSS = [["TopMetal1", 1154.33, 305.0], ["TopMetal1", 1175.83, 305.0],
               ["TopMetal1", 1693.81, 305.0], ["TopMetal1", 1714.27, 305.0],
               ["TopMetal1", 494.33, 3716.0], ["TopMetal1", 515.83, 3716.0],
               ["TopMetal1", 1214.33, 3716.0], ["TopMetal1", 1235.83, 3716.0],
               ["TopMetal1", 1934.33, 3716.0], ["TopMetal1", 1955.83, 3716.0]]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
