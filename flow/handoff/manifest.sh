set -euo pipefail

handoff=$1
shift
reports=("$@")
for report in "${reports[@]}"; do
  if [ ! -r "$report" ]; then
    echo "manifest: missing sign-off report $report" >&2
    exit 1
  fi
done

# CHECKOUT
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain --untracked-files=all)

# FILES
# The last column tells whether a level's last whole sign-off run read this very file.
signoff_hashes=$(grep -ohE '"[0-9a-f]{64}"' "${reports[@]}" | tr -d '"' | sort -u)
manifest=$handoff/manifest.tsv
{
  echo "# commit $commit"
  if [ -n "$changes" ]; then
    echo "# The checkout has uncommitted changes, so these files may not follow from the commit alone:"
    sed 's/^/#   /' <<< "$changes"
  else
    echo "# The checkout has no uncommitted changes."
  fi
  echo "# The parasitics are copied from each level's last whole sign-off run (signoff/LEVEL/parasitics), not extracted here."
  printf 'file\tbytes\tsha256\tread_by_signoff\n'
  find "$handoff" -type f ! -name manifest.tsv ! -name manifest.tsv.new -printf '%P\n' | LC_ALL=C sort | \
  while read -r file; do
    hash=$(sha256sum "$handoff/$file" | cut -d ' ' -f 1)
    read_by_signoff=no
    if grep -qx "$hash" <<< "$signoff_hashes"; then
      read_by_signoff=yes
    fi
    printf '%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$handoff/$file")" "$hash" "$read_by_signoff"
  done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
