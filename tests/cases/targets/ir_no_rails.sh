# The partition's sign-off run left the IR check without items.
damage() {
    edit_report wedge "report['checks']['ir']['items'] = []"
}
