.. Written by checks/clock_tree.py from the timing sessions in build/flat/timing

============== =========== ============ =========== ============ ================ =================
Region         Tap SS (ps) Leaf SS (ps) Tap FF (ps) Leaf FF (ps) Enable func (ps) Enable shift (ps)
============== =========== ============ =========== ============ ================ =================
Lane 0         313         259 to 276   218         158 to 184   306              9537
Lane 1         312         259 to 276   218         158 to 184   306              9537
Lane 2         313         259 to 276   218         158 to 184   306              9537
Lane 3         313         259 to 276   218         158 to 184   306              9537
Lane 4         323         259 to 276   226         158 to 184   306              9537
Lane 5         323         259 to 276   226         158 to 184   306              9537
Lane 6         321         259 to 276   224         158 to 184   306              9537
Lane 7         320         259 to 276   224         158 to 184   306              9537
West ring half 320         269 to 284   212         167 to 184   208              9440
East ring half 307         271 to 297   201         175 to 193   230              9462
Output gather  378         212 to 248   223         126 to 163   254              9485
Ungated core   390         186 to 213   257         125 to 148   --               --
============== =========== ============ =========== ============ ================ =================
