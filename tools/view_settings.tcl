# Timer settings of the hand-off views and of their check

# Time the inputs of a gate one by one, as the sign-off timer does.
# By default laypnr's timer takes the inputs of a gate that one signal reaches to switch at once
# (set_joint_inputs 1), which makes early edges faster. Its timing-model writer judges that for each input port
# alone, while the flat block judges it with every port timed at once, so the two can differ. In
# release 1.3's shift views at SS the model read cfg_addr[2]'s hold 5.75 ps more pessimistic than the
# flat block: the port reaches both A2 and B2 of one OA22x2, so the model took the joint edge, 5.7 ps
# faster, which the flat block in the shift mode did not. The sign-off timer counts no joint inputs,
# and reads that path as the flat block with this setting does.
set_joint_inputs 0
