+test=workload
+test=quarter
+test=idle +counter=1
+test=spacing
+test=readouts
+test=cells
+test=errors +seed=1 +counter=2
+test=arithmetic
+test=reset
+test=reset +verilator+rand+reset+2 +seed=3
+test=backpressure +seed=2 +counter=3
+test=first_after_reset +counter=4
