# Bad input of the budgets manual check: the append inputs' minimum delay in the manual's table
# set back to the first derivation's 8 ps, while the constraints carry 15 ps.
/^   \* - ``app_\*``$/{n;n;s/^     - 15 ps$/     - 8 ps/}
