source flow/top/settings.tcl
source flow/common/scan_swap.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/3_pdn.odb

# SCAN FLOPS
puts "swapped [swap_scan_flops $scan_enable_port] flops for scan flops"
global_connect

write_db $build_dir/4_scan.odb
