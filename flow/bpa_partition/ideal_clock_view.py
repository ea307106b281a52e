import re
import sys

# The placed partition has no clock tree yet, so its single clock net would
# count as 14 to 18 ns of tree delay at the top. The placement-stage view sets
# the clock-tree arcs to zero, and the views written after the tree keep them.
source = open(sys.argv[1]).read()
pattern = r"(timing_type : (?:min|max)_clock_tree_path;.*?values\(\")[^\"]*(\"\).*?values\(\")[^\"]*(\"\))"
view, count = re.subn(pattern, r"\g<1>0.00000\g<2>0.00000\g<3>", source, flags=re.S)
if count == 0:
    sys.exit(f"{sys.argv[1]}: no clock-tree arc found")
open(sys.argv[2], "w").write(view)
print(f"{sys.argv[1]}: {count} clock-tree arcs set to zero")
