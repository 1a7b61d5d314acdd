# The top keeps every register's name in release 1.1.
