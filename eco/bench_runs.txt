# Bench runs of release 1.2, after the released runs
+case=frame_errors +seed=21
