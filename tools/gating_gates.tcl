lassign $argv list_file out define
set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)

# registers as written, so that both texts pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set includes {}
set sources {}
set list [open $list_file]
foreach line [split [read $list] \n] {
    regsub {(//|#).*} $line {} line
    foreach word $line {
        if {[string match "+incdir+*" $word]} {
            lappend includes {*}[lsearch -all -inline -not [lrange [split $word +] 2 end] {}]
        } else {
            lappend sources $word
        }
    }
}
close $list
set options {}
foreach folder $includes { lappend options -include $folder }
if {$define ne ""} { lappend options -define $define }

# Values that the text leaves open are fixed as it is read, so that both texts take the same ones.
read_rtl -top $::env(DESIGN_NAME) -undefined fixed {*}$options {*}$sources

# generic gates after the first bit-level stage
synthesize -dump sweep=$out -stop_after sweep
