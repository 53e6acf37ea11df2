# The top's report gives no drop for VSS.
damage() {
    edit_report spitfire "report['checks']['ir']['items'] = [item for item in report['checks']['ir']['items'] if item['name'] != 'drop/VSS']"
}
