# The hand-off load times the views in OpenSTA, which takes a gate's inputs one at a time. The session that writes
# the hand-off SDC does the same, so that both give one figure for each path.
set_joint_inputs 0
