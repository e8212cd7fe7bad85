# The simulator's command for the four-state reset check

# four_state_sim FILE_LIST,TOP,LOG,PLUSARGS: compile and run at once, in four states from X, on one thread
define four_state_sim
	poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) $(4) > $(3) 2>&1
endef
