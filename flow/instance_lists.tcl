# INSTANCE LISTS
# The frontend gives every kept instance a module of its own named MODULE$TOP.PATH, so the paths of
# the synchronisers can be read from the module list before flattening. The scan scripts find the
# synchroniser flops by these paths.
set top $::env(DESIGN_NAME)
set lists {qsc_sync sync_instances.txt}
set modules [lmap line [split [tee -q -s result.string ls] "\n"] {string trim $line}]

foreach {module file} $lists {
    set paths {}
    foreach name $modules {
        if {$name eq $module} {
            error "$module is not uniquified, so its instances cannot be told apart"
        }
        if {[string match "$module\$$top.*" $name]} {
            lappend paths [string range $name [string length "$module\$$top."] end]
        }
    }
    set listing [open $::env(RESULTS_DIR)/$file w]
    foreach path [lsort $paths] {
        puts $listing $path
    }
    close $listing
    puts "Found [llength $paths] $module instances"
}
