# g_bank[5] left unmirrored, so its pins face the die edge
s/^\(    - g_bank\\\[5\\\]\.u_bank rmc_bank + [A-Z]* ( [0-9]* [0-9]* )\) FN ;$/\1 N ;/
