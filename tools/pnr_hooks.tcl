# LEAF SLEW
# The router's tree builder takes the slew that a tree's leaves aim at as
# -max_slew, which OpenROAD's clock_tree_synthesis lacks.
proc tree_slew_option {slew} {
    list -max_slew $slew
}

# SKEW BOUND
# The router's tree builder spends skew on timing unless -max_skew bounds
# it. OpenROAD's clock_tree_synthesis has no such option.
proc tree_skew_option {skew} {
    list -max_skew $skew
}

# FAILING PATHS
# The router's own report of the worst paths by register, with what is at
# fault on each: logic, wire or skew.
proc failing_paths_report {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}
