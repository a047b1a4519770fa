# Report settings of the layout tool

# Time the inputs of a gate one by one, as sign-off does
# Each clock mux takes its clock on two inputs. Timed as switching together, the mux's late edge
# comes about 3 ps later and its early edge does not, which costs the adapter inputs, whose budgets
# count from a core_clk register, some 3.8 ps of setup slack that sign-off does not see.
set_joint_inputs 0
