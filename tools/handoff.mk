# Router for the hand-off views

write_views = $(ROUTER) -no_init -threads $(THREADS) -exit

# Timer for the comparison of the timing models with flat timing
run_timer = $(ROUTER) -no_init -threads $(THREADS) -exit
