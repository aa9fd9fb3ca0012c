# Hardened blocks' views, found under the build folder that make names

set build_folder [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set block_views {}
if {[info exists BLOCK_VIEWS]} {
    foreach {block folder} $BLOCK_VIEWS { lappend block_views $block [file join $build_folder $folder] }
}
