# Global placement hook: the top's own chains, the partition chains' retiming flops, pin buffers
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] scan_retime.tcl]
if {$::env(TOP_PIN_BUFFERS)} {
  source [file join [file dirname [info script]] pin_buffers.tcl]
}
