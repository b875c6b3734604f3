# =============================================================================
# resize_one.py
# A copy of a database with one cell resized
# =============================================================================

# Usage: DATABASE=in.odb OUTPUT=out.odb openroad -python -exit resize_one.py
# Makes the fault that the frozen check must catch: the first spare inverter
# that the ECO used, or else any inverter, takes the next size.

import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DATABASE"])
block = db.getChip().getBlock()

choices = [instance for instance in block.getInsts()
           if re.match(r"INVx\d+_ASAP7_75t_", instance.getMaster().getName())]
used = [instance for instance in choices
        if instance.getName().startswith("spare_")
        and any(iterm.getNet() is not None for iterm in instance.getITerms()
                if iterm.getIoType() == "OUTPUT")]
instance = (used or choices)[0]
old = instance.getMaster().getName()
size = int(re.match(r"INVx(\d+)_", old).group(1))
new = db.findMaster(old.replace(f"INVx{size}_", f"INVx{size + 1}_"))
if new is None:
    raise SystemExit(f"resize_one: no master {old.replace(f'INVx{size}_', f'INVx{size + 1}_')}")
kept = instance.isDoNotTouch()
instance.setDoNotTouch(False)
instance.swapMaster(new)
instance.setDoNotTouch(kept)
odb.write_db(db, os.environ["OUTPUT"])
print(f"resize_one: {instance.getName()} from {old} to {new.getName()}")
