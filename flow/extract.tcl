source flow/settings.tcl
source flow/platform.tcl
set build $::env(BUILD_DIR)
set database $::env(DATABASE)
set_thread_count $::env(THREADS)

# EXTRACTION
# The extractor rewrites every wire of the database it reads, in its own
# order and without the router's patch rectangles. It runs in a session of its
# own that writes only the SPEF, so that the routed database stays as the
# router left it. ASAP7 has one set of extraction rules, used for every corner.
read_db $build/$database.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$database.spef
