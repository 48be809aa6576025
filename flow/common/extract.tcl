# Parasitic extraction in a session of its own. The extractor reorders the routed wires of the database it runs on,
# and a database written after it has lost the router's patches (on the partition, 71,927 patches and most M2
# segments, which sign-off then reads as thousands of minimum-area and corner-spacing misses), so no stage writes a
# database after extracting; the stage that needs the parasitics reads this session's SPEF.
set_thread_count $::env(EXTRACT_THREADS)
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
