# memories to flops at read
# the synthesis script would otherwise merge the constant-address writes of the scheduler's and the striper's
# small arrays and widen them eightfold, so that their flops took names that no RTL element has and sign-off's
# rtl check could not pair them
memory_collect
memory_map
