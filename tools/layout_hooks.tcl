# options that laypnr adds to OpenROAD's commands, by command
# the tree builder spends skew on timing unless it is bounded
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis { list -max_skew $::clock_max_skew -max_slew $::clock_max_slew }
        default { list }
    }
}
