# Every flop becomes its scan twin, under the same name. The swap is done in odb because scan_replace crashes on
# this platform, and swapMaster refuses a master with more pins, so each flop is made anew.
# Flops with an asynchronous reset have no twin and stay out of the chains: the reset synchronizers and the
# register port's request flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFH(QN)?x([1-4])_ASAP7_75t_(\w+)$} $name -> inverted size vt]} {
    if {$inverted eq ""} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    set twin SDFHx${size}_ASAP7_75t_$vt
  } elseif {[regexp {^DFFL(QN)?x([1-4])_ASAP7_75t_(\w+)$} $name -> inverted size vt]} {
    set twin SDFLx${size}_ASAP7_75t_$vt
  } elseif {[string match DFFASR* $name]} {
    incr kept
    continue
  } else {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no master $twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops, $kept flops with an asynchronous reset kept"

# The swap took the old flops out of the exceptions, and write_sdc would keep them empty. The stage's SDC is
# therefore the source file, whose queries find the new flops under the old names.
proc ::orfs_write_sdc {output_file} {
  file copy -force $::env(ATHI_SDC) $output_file
}
