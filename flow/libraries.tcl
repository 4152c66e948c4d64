# slow-corner timing views of the cells and macros
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] { read_liberty $lib }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
