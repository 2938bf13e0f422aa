# SRAM CHECKS
# The typical-only SRAM views carry their 10% on setup and hold times too, so
# that the checks at their inputs grow with the access time: 50 ps of setup
# and hold become 55 ps.
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
