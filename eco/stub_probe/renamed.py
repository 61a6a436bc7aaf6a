import sys

import shapes

# Nets of the base on the used spares' outputs, which B1 renames.
_, block = shapes.read_database(sys.argv[1])
with open(sys.argv[2]) as file:
    for name in file.read().split():
        inst = block.findInst(name)
        for iterm in inst.getITerms():
            if iterm.getMTerm().getIoType() == "OUTPUT" and iterm.getNet() is not None:
                net = iterm.getNet().getName()
                if not net.endswith("_qn"):
                    print(net)
