import hashlib
import os
import sys

folder = sys.argv[1]
names = sorted(name for name in os.listdir(folder) if name != "MANIFEST")
if not names:
    sys.exit(f"manifest: {folder} is empty")

lines = []
for name in names:
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"manifest: {path} is not a file")
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()}  {os.path.getsize(path):>12}  {name}\n")

with open(os.path.join(folder, "MANIFEST"), "w") as file:
    file.write(f"{'sha256':<64}  {'bytes':>12}  file\n")
    file.writelines(lines)
print(f"manifest: {len(lines)} files in {folder}/MANIFEST")
