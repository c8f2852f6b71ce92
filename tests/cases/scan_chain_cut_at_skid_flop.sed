/^ *SDFH[A-Za-z0-9_]* \\u_axi\.skid_data\[2\]\[103\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(scan_in[3])/
