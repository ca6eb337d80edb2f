# laypnr's timer set as the sign-off's OpenSTA times, for every own report session

# laypnr times the inputs of a gate that carry one net as switching together,
# which OpenSTA does not. On the top's thinnest hold path (hwdata[28] in shift
# mode at FF) that took 7 ps off the sign-off's figure, so the reports time
# such inputs one by one.
set_joint_inputs 0
