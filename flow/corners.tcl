# slow and fast views of the cells, SRAMs and blocks, for the stages that repair both corners
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*] { read_liberty -corner $corner $lib }
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
    foreach lib $::env(BLOCK_LIBS) { read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib] }
}

# extracted parasitics for the timer at both corners
# the timer sees an extraction only once it is read back from a SPEF file
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}
