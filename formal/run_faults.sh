#!/bin/sh
set -u
[ $# -ge 2 ] || { echo "usage: run_faults.sh RTL_DIR WORK_ROOT [PROOF]" >&2; exit 2; }

rtl_dir=$1
work_root=$2
only=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
survivors=""
count=0

while read -r name proof file expression || [ -n "${name:-}" ]; do
  case $name in ''|'#'*) continue ;; esac
  [ -n "$only" ] && [ "$proof" != "$only" ] && continue
  count=$((count + 1))

  # MUTANT
  mutant=$work_root/$name/mutant_rtl
  rm -rf "$mutant" && mkdir -p "$mutant" || exit 1
  cp "$rtl_dir"/*.v "$rtl_dir"/*.vh "$mutant/" || exit 1
  sed "$expression" "$rtl_dir/$file" > "$mutant/$file"
  if cmp -s "$rtl_dir/$file" "$mutant/$file"; then
    echo "scrub-proof-fault $name: FAIL, the edit of $file matched nothing"
    survivors="$survivors $name"
    continue
  fi

  # PROOF ON THE MUTANT
  sh "$here/run_proof.sh" "$proof" "$mutant" "$work_root/$name/run" expect-fail "$name" || survivors="$survivors $name"
done < "$here/faults.txt"

if [ "$count" -eq 0 ]; then
  echo "scrub-proofs-fault: FAIL, no mutant listed${only:+ for $only}"
  exit 1
fi
if [ -n "$survivors" ]; then
  echo "scrub-proofs-fault: FAIL in$survivors"
  exit 1
fi
echo "scrub-proofs-fault: PASS, every proof fails on each of its $count mutants"
