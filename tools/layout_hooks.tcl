# Options that laypnr takes beyond OpenROAD's own, by the step of the flow
# that asks for them. The layout scripts splice them in, so that another
# router can run the same scripts with an empty list for each step.
proc layout_options {step} {
  switch $step {
    clock_tree {
      # a bound on the tree's skew, and copies of clock gates that drive many registers
      return [list -max_skew $::tree_skew -clone_clock_gates]
    }
    hold_repair {
      # pad only the ends that miss the margin
      return [list -hold_missed_only]
    }
    late_setup_repair {
      # steps that change a few cells at a time, each timed
      return [list -few_cells]
    }
    default {
      return {}
    }
  }
}

# What a percent of the period is worth in cell area to the repairs. The
# router's default (1.2) suits a block whose area counts; its guide gives 10
# to 30 where the core has room and cell area does not count.
proc layout_repair_pricing {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# Estimates of wires before extraction follow the kit's extraction rules.
proc layout_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# A round of repair that can be taken back with its wiring.
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_end {undo} {
  if {$undo} {
    end_trial -undo
  } else {
    end_trial -keep
  }
  return 1
}
