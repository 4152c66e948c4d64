# options that laypnr adds to OpenROAD's commands, by command
# the tree builder spends skew on timing unless it is bounded
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis { list -max_skew $::clock_max_skew -max_slew $::clock_max_slew }
        default { list }
    }
}

# settings that laypnr adds to OpenROAD's, for the stages that repair timing
# its repairs also cure nets that switching neighbours could disturb, which no limit here asks for;
# over the banks they took 19,000 buffers, so the cures are off
proc tool_settings {} {
    set_signoff_parts -noise_cures 0
}
