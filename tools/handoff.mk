# Router for the hand-off views

write_views = $(ROUTER) -no_init -threads $(THREADS) -exit
