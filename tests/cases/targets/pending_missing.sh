# There is no pending list.
damage() {
    rm pending
}
