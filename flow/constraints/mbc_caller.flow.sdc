source [file join [file dirname [info script]] mbc_caller.func.sdc]

# The flow leaves scan_en free so that placement and repair also see the shift paths and the clock gates' test
# enables. In functional mode scan_en is static, and sign-off times it in shift at 10 ns, so only its hold is kept.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
