# timing views of the cells and macros, at the slow corner unless CORNER names another
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] { read_liberty $lib }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
