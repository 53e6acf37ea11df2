# HELPERS
# A case runs in a scratch copy of the check's inputs, where each final DEF is
# a link to the build's. own makes a link into a copy before it is edited.
own() {
    cp --remove-destination "$(readlink -f "$1")" "$1"
}

# edit_report LEVEL STATEMENT runs a Python statement on the level's sign-off
# report, held in the variable report.
edit_report() {
    python3 -c '
import json, sys
path, statement = sys.argv[1:]
with open(path) as handle:
    report = json.load(handle)
exec(statement)
with open(path, "w") as handle:
    json.dump(report, handle, indent=1)
' "signoff/$1/report.json" "$2"
}

# set_drop LEVEL RAIL PERCENT
set_drop() {
    edit_report "$1" "
for item in report['checks']['ir']['items']:
    if item['name'] == 'drop/$2':
        item['text'] = '$3 % (at most 1.5), planted'
"
}
