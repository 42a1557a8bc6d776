s/scan_out\[8\]/scan_moved/g
s/(\\g_bank\[0\]\.u_bank [^;]*\.scan_in\()([^)]*)(\)[^;]*\.scan_out\()([^)]*)(\)[^;]*;)/\1scan_moved\3scan_out[8]\5\n assign \4 = \2;/
s/\);/);\n wire scan_moved;/
