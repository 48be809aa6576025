# The top's settings list slow and fast libraries only. The typical list is set here, before the top's view script
# reads those settings, which leave it alone.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set typical_libs {}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend typical_libs $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
    }
    lappend typical_libs $library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

source flow/top/views.tcl
