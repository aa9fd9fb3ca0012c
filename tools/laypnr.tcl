# laypnr options beyond OpenROAD's, by flow step

# The tree builder spends skew on timing unless -max_skew bounds it
proc step_options {step} {
    switch $step {
        clock_tree { return [list -max_skew $::CLOCK_SKEW_LIMIT_PS] }
        default { return {} }
    }
}
