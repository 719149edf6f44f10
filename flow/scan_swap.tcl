# SWAP
# ASAP7's scan flops have QN only, like the DFFHQN and DFFLQN that synthesis maps to, so D and QN keep their nets.
# The twin has more pins than swapMaster accepts, so each flop is made anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} $name -> edge size flavour]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
    set flop_name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}${flavour}] ${flop_name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $flop_name
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"
