.. Written by checks/clock_tree.py from the flat timing sessions of eco-r2 (commit 27a83b9)

============== =========== ============ =========== ============ ================ =================
Region         Tap SS (ps) Leaf SS (ps) Tap FF (ps) Leaf FF (ps) Enable func (ps) Enable shift (ps)
============== =========== ============ =========== ============ ================ =================
Lane 0         347         244 to 259   242         146 to 172   313              9544
Lane 1         346         244 to 259   242         146 to 172   313              9544
Lane 2         348         244 to 259   243         146 to 172   313              9544
Lane 3         348         244 to 259   243         146 to 172   313              9544
Lane 4         362         244 to 259   254         146 to 172   313              9544
Lane 5         363         244 to 259   256         146 to 172   313              9544
Lane 6         359         244 to 259   252         146 to 172   313              9544
Lane 7         358         244 to 259   251         146 to 172   313              9544
West ring half 370         229 to 257   248         141 to 172   257              9488
East ring half 353         236 to 265   234         147 to 169   279              9510
Output gather  404         199 to 225   243         116 to 149   255              9486
Ungated core   414         167 to 193   272         112 to 135   --               --
============== =========== ============ =========== ============ ================ =================
