# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replaces every flop by the scan flop
# ----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_1_floorplan

set block     [ord::get_db_block]
set scan_flop [[$block getDataBase] findMaster $::env(SCAN_FLOP)]
set scan_en   [[$block findBTerm scan_en] getNet]

# A flop is any cell with a clock pin and a D pin. The scan flop has the
# pins of the plain ones (CLK, D, RESET_B, Q, Q_N) and more, which
# swapMaster refuses, so each flop is rebuilt under its own name with its
# connections carried over by pin name. SCD stays open for the stitching
# after global placement.
set swapped 0
set kinds   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::env(SCAN_FLOP)} {
        continue
    }
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_flop "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} {
            error "scan_swap: $name ([$master getName]) has pin $pin, which $::env(SCAN_FLOP) lacks"
        }
        $target connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_en
    dict incr kinds [$master getName]
    incr swapped
}

dict for {kind count} $kinds {
    puts [format "Scan swap: %6d %s" $count $kind]
}
puts "Scan swap: $swapped flops now $::env(SCAN_FLOP)"

# Check
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"
        && [$master getName] ne $::env(SCAN_FLOP)} {
        puts "ERROR scan_swap: [$inst getName] is still [$master getName]"
        incr plain
    }
}
if {$plain || !$swapped} {
    error "scan_swap: $plain plain flops left, $swapped swapped"
}

save_checkpoint 2_2_scan
