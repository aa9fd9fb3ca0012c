.. Written by checks/clock_tree.py from the timing sessions in build/flat/timing

============== =========== ============ =========== ============ ================ =================
Region         Tap SS (ps) Leaf SS (ps) Tap FF (ps) Leaf FF (ps) Enable func (ps) Enable shift (ps)
============== =========== ============ =========== ============ ================ =================
Lane 0         324         260 to 279   226         164 to 181   298              9529
Lane 1         324         260 to 279   225         164 to 181   298              9529
Lane 2         323         260 to 279   224         164 to 181   298              9529
Lane 3         323         260 to 279   224         164 to 181   298              9529
Lane 4         330         260 to 279   230         164 to 181   298              9529
Lane 5         330         260 to 279   230         164 to 181   298              9529
Lane 6         325         260 to 279   226         164 to 181   298              9529
Lane 7         324         260 to 279   226         164 to 181   298              9529
West ring half 335         252 to 265   220         157 to 174   222              9453
East ring half 304         278 to 304   198         177 to 198   231              9463
Output gather  381         211 to 231   225         133 to 154   255              9486
Ungated core   382         200 to 225   252         135 to 156   --               --
============== =========== ============ =========== ============ ================ =================
