# patches of the frozen tree, applied in this order; "optional" lets a patch be absent
rtl.patch
bench.patch
unit.patch
