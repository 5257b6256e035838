# usage: tclsh flow/stamp.tcl {ARRAY ...} FILE|NAME=VALUE ...
# A .json file counts by its "top" and the sources listed under its "files" only, so that
# a new bench run in the design file does not redo synthesis.
set env(PDK_ROOT) [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : ""}]
set env(FLOW_HOME) [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : ""}]
source flow/config.tcl

set text ""
foreach name [lindex $argv 0] {
  foreach key [lsort [array names $name]] {
    append text "$name\($key\) [set ${name}($key)]\n"
  }
}

set files [lrange $argv 1 end]
foreach file $files {
  if {[file extension $file] eq ".json"} {
    set handle [open $file]
    set content [read $handle]
    close $handle
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $content -> sources]} {
      puts stderr "stamp: no file list in $file"
      exit 1
    }
    if {![regexp {"top"\s*:\s*"([^"]+)"} $content -> top]} {
      puts stderr "stamp: no top in $file"
      exit 1
    }
    append text "$file top $top\n"
    foreach {quoted source} [regexp -all -inline {"([^"]+)"} $sources] {
      lappend files $source
    }
  }
}
foreach file $files {
  if {[file extension $file] eq ".json"} {
    continue
  }
  if {[string first = $file] > 0} {
    append text "$file\n"
    continue
  }
  if {![file exists $file]} {
    puts stderr "stamp: missing input $file"
    exit 1
  }
  append text "$file [lindex [exec sha256sum $file] 0]\n"
}
puts [lindex [exec sha256sum << $text] 0]
