source flow/setup.tcl

# SCAN FLOPS
# The router has no scan insertion, so each DFFHQNx<n> becomes SDFHx<n> of
# the same threshold flavour, under the same name. SE joins scan_en. SI is
# looped to the flop's own QN until the chains are stitched by location, so
# that every QN already carries the one extra load that a chain gives it.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr excluded
        continue
    }

    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net eq "NULL" && $pin eq "QN"} {
            set net [odb::dbNet_create $block ${name}_qn]
        }
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
    incr swapped
}
puts "scan swap: $swapped flops swapped, $excluded left as they are"

global_connect
write_cell_summary $result.cells.json
save_stage
