set level $::env(HANDOFF_LEVEL)
read_db build/$level/6_final.odb

# every layer that the block uses is blocked over the whole outline
file mkdir build/handoff/$level
write_abstract_lef -bloat_occupied_layers build/handoff/$level/$level.lef
