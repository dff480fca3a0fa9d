# Illimani-DPD timing views for the layout stages

# Slow corner cells and the macro
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $macro_lib

# Wire parasitics
source flow/wire_rc.tcl
set_dont_use $layout_dont_use
