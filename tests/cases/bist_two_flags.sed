# u_dir1 faulty, but the readback also clears the flag of u_dir0
s/^\(BIST readback run 2 cycle [0-9]* BIST_PASS\) ffef$/\1 ffe7/
