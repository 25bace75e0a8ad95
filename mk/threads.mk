# The thread count of each stage of the two levels, at which the committed figures were built.
# The placer's and the routers' results can change with the count, so each stage takes its own
# count whatever THREADS says on the command line, and a rebuild of a clean checkout repeats the
# recorded layout. The other rules (flat timing, hand-off views, the project's scripts) time or
# read a finished layout and keep THREADS.
$(BUILD)/rbe_port/.%.hash: override THREADS := 10
$(BUILD)/rbe_top/.%.hash: override THREADS := 12
$(BUILD)/rbe_top/.mend.hash: override THREADS := 13
$(BUILD)/rbe_top/.tune.hash: override THREADS := 8
$(BUILD)/rbe_top/.short.hash: override THREADS := 14
$(BUILD)/rbe_top/.repeat.hash: override THREADS := 13
# the second, third and fifth rounds, which the final stage does not take
$(BUILD)/rbe_top/.fix.hash: override THREADS := 5
