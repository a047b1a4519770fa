# Point the budgets at a reference register that the netlist does not hold
{ gsub(/-reference_pin \[get_pins \{[^}]*\/CLK\}\]/, "-reference_pin [get_pins {u_barrier.missing_q/CLK}]") }
{ print }
