"""Unpack the Liberty files that the tools read at run time."""

import gzip
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for name in sys.argv[3:]:
    plain, packed = source / name, source / f"{name}.gz"
    with (open(plain, "rb") if plain.exists() else gzip.open(packed, "rb")) as reader:
        with open(target / name, "wb") as writer:
            shutil.copyfileobj(reader, writer)
