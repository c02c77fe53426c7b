# Prints the [power] sources of signoff/washita_dbf.toml: for every bump, three
# points along each M9 strap that lies wholly under its pad.
# PARTITION_LEF=... PLATFORM_DIR=... tclsh flow/washita_dbf/bump_sources.tcl

source [file join [file dirname [info script]] geometry.tcl]

foreach net {VDD VSS} {
    set points {}
    foreach bump [bumps] {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        foreach strap [pad_straps $x] {
            if {abs($strap - $x) + $m9_width / 2 > $bump_pad / 2} continue
            foreach offset {-6.0 0.0 6.0} {
                lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
            }
        }
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
