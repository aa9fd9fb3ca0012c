.. Written by checks/clock_tree.py from the flat timing sessions of route-r12 (commit 3360729)

============== =========== ============ =========== ============ ================ =================
Region         Tap SS (ps) Leaf SS (ps) Tap FF (ps) Leaf FF (ps) Enable func (ps) Enable shift (ps)
============== =========== ============ =========== ============ ================ =================
Lane 0         344         244 to 259   242         146 to 172   313              9544
Lane 1         345         244 to 259   242         146 to 172   313              9544
Lane 2         344         244 to 259   241         146 to 172   313              9544
Lane 3         344         244 to 259   241         146 to 172   313              9544
Lane 4         350         244 to 259   246         146 to 172   313              9544
Lane 5         350         244 to 259   246         146 to 172   313              9544
Lane 6         349         244 to 259   245         146 to 172   313              9544
Lane 7         349         244 to 259   245         146 to 172   313              9544
West ring half 369         228 to 245   248         138 to 159   257              9488
East ring half 368         213 to 227   243         136 to 151   274              9505
Output gather  394         204 to 239   228         129 to 145   253              9484
Ungated core   440         141 to 165   280         96 to 119    --               --
============== =========== ============ =========== ============ ================ =================
