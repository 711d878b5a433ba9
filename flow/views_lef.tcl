set flow_build $::env(FLOW_BUILD)
set work $::env(VIEW_WORK)
file mkdir $work

# Pins and size come from the abstract writer. flow/views_lef.py replaces its obstructions,
# which cover every layer over the whole block, by the layers and tracks that the block uses.
read_db $flow_build/6_final.odb
write_abstract_lef $work/cotopaxi_jm_abstract.lef
