.. Written by checks/clock_tree.py from the flat timing sessions of route-r9 (build/flat/timing)

============== =========== ============ =========== ============ ================ =================
Region         Tap SS (ps) Leaf SS (ps) Tap FF (ps) Leaf FF (ps) Enable func (ps) Enable shift (ps)
============== =========== ============ =========== ============ ================ =================
Lane 0         320         248 to 271   220         151 to 174   309              9540
Lane 1         320         248 to 271   220         151 to 174   309              9540
Lane 2         322         248 to 271   221         151 to 174   309              9540
Lane 3         322         248 to 271   221         151 to 174   309              9540
Lane 4         333         248 to 271   231         151 to 174   309              9540
Lane 5         333         248 to 271   231         151 to 174   309              9540
Lane 6         330         248 to 271   228         151 to 174   309              9540
Lane 7         331         248 to 271   228         151 to 174   309              9540
West ring half 343         244 to 258   223         151 to 168   250              9481
East ring half 336         249 to 268   217         156 to 173   252              9483
Output gather  383         223 to 277   217         140 to 162   291              9523
Ungated core   410         166 to 182   254         114 to 126   --               --
============== =========== ============ =========== ============ ================ =================
