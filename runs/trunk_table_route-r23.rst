.. Written by checks/clock_tree.py from the timing sessions in build/flat/timing

============== =========== ============ =========== ============ ================ =================
Region         Tap SS (ps) Leaf SS (ps) Tap FF (ps) Leaf FF (ps) Enable func (ps) Enable shift (ps)
============== =========== ============ =========== ============ ================ =================
Lane 0         365         243 to 267   253         153 to 170   293              9525
Lane 1         364         243 to 267   253         153 to 170   293              9525
Lane 2         364         243 to 267   253         153 to 170   293              9525
Lane 3         364         243 to 267   253         153 to 170   293              9525
Lane 4         381         244 to 267   265         153 to 170   293              9525
Lane 5         382         244 to 267   266         153 to 170   293              9525
Lane 6         372         243 to 267   258         153 to 170   293              9525
Lane 7         371         243 to 267   258         153 to 170   293              9525
West ring half 348         258 to 284   230         162 to 187   233              9465
East ring half 346         238 to 266   225         151 to 174   256              9487
Output gather  384         222 to 248   229         134 to 167   281              9512
Ungated core   367         219 to 238   244         148 to 164   --               --
============== =========== ============ =========== ============ ================ =================
