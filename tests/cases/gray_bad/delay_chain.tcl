# ======================================================================
# delay_chain.tcl  delay cells on one Gray pointer bit
# ======================================================================

# Bit 2 of lane 1's write pointer reaches its first synchronizer stage
# through a chain of delay cells, which adds several ns of skew at every
# corner. The report must fail on that bus alone.
set launch_name  {u_lane1.write_gray[2]}
set capture_name {u_lane1.u_write_sync.sync_stage1[2]}
set delay_master sg13g2_dlygate4sd3_1
set delay_count  10

read_db $::env(GRAY_BAD_SOURCE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# The database escapes bus brackets in names, so they are compared bare
proc find_register {block name} {
    set found {}
    foreach inst [$block getInsts] {
        set full [string map {\\ {}} [$inst getName]]
        if {$full eq $name || [string first "$name\$" $full] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "ERROR: [llength $found] instances named $name"
        exit 1
    }
    return [lindex $found 0]
}

set launch  [find_register $block $launch_name]
set capture [find_register $block $capture_name]
set data_pin [$capture findITerm D]
set source_net [$data_pin getNet]
if {$source_net eq "NULL" || [[$launch findITerm Q] getNet] ne $source_net} {
    puts "ERROR: $capture_name D is not driven by $launch_name Q"
    exit 1
}

# ----------------------------------------------------------------------
# Delay chain
# ----------------------------------------------------------------------

# Every delay cell is placed on the stage's own site, so that the
# placement estimate gives its nets a length near zero.
set master [[ord::get_db] findMaster $delay_master]
lassign [$capture getLocation] x y

$data_pin disconnect
set net $source_net
for {set index 0} {$index < $delay_count} {incr index} {
    set cell [odb::dbInst_create $block $master gray_bad_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block gray_bad_delay_net_$index]
    [$cell findITerm X] connect $net
}
$data_pin connect $net

file mkdir [file dirname $::env(GRAY_BAD_ODB)]
write_db $::env(GRAY_BAD_ODB)
puts "Inserted $delay_count $delay_master cells before $capture_name D"
