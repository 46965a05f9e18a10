# laypnr options beyond OpenROAD's, which the flow scripts add to a command as {*}[layout_options COMMAND]

proc layout_options {command} {
  global clock_tree_skew place_seed
  switch $command {
    clock_tree_synthesis {
      # The builder spends skew on timing unless -max_skew bounds it. It must not copy the root clock gates,
      # which stand fixed beside the core_clk pad.
      return [list -max_skew $clock_tree_skew -no_gate_clones]
    }
    global_placement {
      return [list -random_seed $place_seed]
    }
  }
  return {}
}
