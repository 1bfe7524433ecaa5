# CROSSINGS OF REVISION B
[[crossing]]
scheme = "qualified"
from = ["u_erasure_count.count"]
reason = "the erasure count changes only while a START runs and is copied on the synchronized done level, like the cycle count"
