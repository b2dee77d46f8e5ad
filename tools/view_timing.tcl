# View timing convention

# Time gate inputs one by one
# laypnr by default times the inputs of a gate that carry one signal as switching together, which the sign-off
# timer does not. With that default its model writer put 13.2 ps on the hold constraint of m_axi_arready that
# its own flat timing of the layout did not show, so the models and the flat block they are checked against
# are both timed as the sign-off timer times them.
set_joint_inputs 0
