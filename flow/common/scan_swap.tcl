# ============================================================================
# scan_swap.tcl : replace every DFFHQN with its scan twin SDFH
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]

set enable [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    error "scan_swap: no net on port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name. SE goes to the scan enable at once; SI stays open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} continue

    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour}" }

    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} { error "scan_swap: $left flip-flops have no scan twin" }

puts "scan_swap: $swapped flip-flops now scan flops, enable on [$enable_net getName]"
