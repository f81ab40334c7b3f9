# Bench runs of release 1.2, each as the released run and the run that takes
# its place, apart by ' -> '. Sign-off takes at most 12 runs, so the count
# test is an option of the framing run.
+case=framing +poll_status +regmap +seed=2 -> +case=framing +poll_status +regmap +frame_errors +seed=2
