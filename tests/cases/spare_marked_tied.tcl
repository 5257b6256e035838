# the map marks spare_19_nand2_1_0, which is still tied and open, as used in the database's
# own release
set edited [file join [file dirname $database] logs spare_marked_tied.csv]
file mkdir [file dirname $edited]
set source [open $map_path]
set lines [split [string trimright [read $source] \n] \n]
close $source
set target [open $edited w]
foreach line $lines {
  if {[string match spare_19_nand2_1_0,* $line]} {
    set line [join [lreplace [split $line ,] 6 6 $release] ,]
  }
  puts $target $line
}
close $target
set map_path $edited
