.. Written by checks/clock_tree.py from the flat timing sessions of route-r10 (build/flat/timing)

============== =========== ============ =========== ============ ================ =================
Region         Tap SS (ps) Leaf SS (ps) Tap FF (ps) Leaf FF (ps) Enable func (ps) Enable shift (ps)
============== =========== ============ =========== ============ ================ =================
Lane 0         319         248 to 271   219         151 to 174   309              9540
Lane 1         322         248 to 271   220         151 to 174   309              9540
Lane 2         321         248 to 271   220         150 to 174   309              9540
Lane 3         321         248 to 271   220         151 to 174   309              9540
Lane 4         332         248 to 271   230         151 to 174   309              9540
Lane 5         331         248 to 271   229         151 to 174   309              9540
Lane 6         330         248 to 271   229         151 to 174   309              9540
Lane 7         331         248 to 271   229         151 to 174   309              9540
West ring half 372         212 to 235   241         126 to 157   281              9513
East ring half 370         199 to 237   237         125 to 159   318              9549
Output gather  392         206 to 261   223         131 to 155   307              9538
Ungated core   380         180 to 196   237         114 to 129   --               --
============== =========== ============ =========== ============ ================ =================
