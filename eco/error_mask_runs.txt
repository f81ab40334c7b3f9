# Bench runs of release 1.4, each as the run of release 1.2 and the run that
# takes its place, apart by ' -> '. The mask test is an option of the framing
# run, whose error_mask case holds the framing case and then the mask rounds.
+case=framing +poll_status +regmap +frame_errors +seed=2 -> +case=error_mask +poll_status +regmap +frame_errors +error_mask +seed=2
