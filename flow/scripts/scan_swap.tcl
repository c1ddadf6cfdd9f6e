set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 910 "no net scan_en"
}

set swapped 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
    # the twin has two more pins, so it replaces the flop under the same name
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  } elseif {[regexp {^ICGx} $master]} {
    # synthesis ties the test enable of the gates that it infers low
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
      $se disconnect
      $se connect $scan_en
      incr gates
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    utl::error FLW 912 "[$inst getName]: $master has no scan twin"
  }
}
utl::info FLW 913 "scan swap: $swapped flip-flops, $gates clock gates moved to scan_en"

# Exceptions that named the replaced flops went with them, so the
# constraints are read again.
read_sdc $::env(HONDARA_SDC)
