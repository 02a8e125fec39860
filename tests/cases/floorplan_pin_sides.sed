/^    - req_valid + NET/,/+ FIXED/s/+ LAYER M4 /+ LAYER M6 /
