# Global placement hook: the top's own chains, then the partition chains' retiming flops
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] scan_retime.tcl]
