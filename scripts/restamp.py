#!/usr/bin/env python3
"""Date each unmodified tracked file by the commit that last changed it."""

import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


# Files with local edits keep the date of the edit
try:
    tracked = set(git("ls-files").split("\n")) - {""}
    status = git("status", "--porcelain", "--untracked-files=no")
except (subprocess.CalledProcessError, FileNotFoundError):
    sys.exit(0)
edited = {line[3:] for line in status.split("\n") if line}

# Take the newest commit that names each file
last_change = {}
stamp = None
for line in git("log", "--format=@%ct", "--name-only").split("\n"):
    if line.startswith("@"):
        stamp = int(line[1:])
    elif line and line not in last_change:
        last_change[line] = stamp

# Date the files whose content is as committed
restamped = 0
for path in tracked - edited:
    when = last_change.get(path)
    if when is None or not os.path.isfile(path) or os.path.islink(path):
        continue
    if int(os.stat(path).st_mtime) != when:
        os.utime(path, (when, when))
        restamped += 1
if restamped:
    print(f"restamp: {restamped} files dated by their last commit")
