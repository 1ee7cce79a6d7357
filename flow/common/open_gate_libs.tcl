# Run-time copies of the sequential libraries with the ICGs held open
#
# In shift mode scan_mode holds each ICG's SE at 1. The kit's ICG models
# give the clock's falling arc only under "(ENA) + (!ENA * SE)", and with
# that condition OpenSTA passes no rising edge through a gate that is held
# open, so the registers behind the clock gates have no clock in a session
# with the shift constraints. Sign-off times them. A session that times
# shift mode reads, before the design, copies of the sequential libraries
# without that condition, for each corner that it loads
# (rtm_open_gate_corners, before the libraries are read).
proc rtm_open_gate_libs { names } {
  set folder $::env(OBJECTS_DIR)/lib_open_gates
  file mkdir $folder
  set files {}
  set patched 0
  foreach path $::env($names) {
    if { [string match *SEQ* [file tail $path]] && [file extension $path] == ".lib" } {
      set stream [open $path]
      set text [read $stream]
      close $stream
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if { $count == 0 } {
        utl::error FLW 9603 "open gate libs: no held-open condition on an ICG arc in $path"
      }
      set path $folder/[file tail $path]
      set stream [open $path w]
      puts -nonewline $stream $text
      close $stream
      incr patched
    }
    lappend files $path
  }
  if { $patched == 0 } {
    utl::error FLW 9604 "open gate libs: no sequential library in $names"
  }
  set ::env($names) $files
}

proc rtm_open_gate_corners { } {
  foreach corner $::env(CORNERS) {
    rtm_open_gate_libs "[string toupper $corner]_LIB_FILES"
  }
}
