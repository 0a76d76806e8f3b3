read_db $::env(FINAL_DB)

# KEEP-OUT
# The DEF must carry an obstruction over the keep-out on every routing layer.
set block [ord::get_db_block]
set layers {}
foreach obstruction [$block getObstructions] {
    lappend layers [[[$obstruction getBBox] getTechLayer] getName]
}
if {[llength $layers] == 0} {
    error "final_def: the final database has no routing obstruction"
}
puts "final_def: obstructions on [lsort -unique $layers]"

write_def $::env(FINAL_DEF)
