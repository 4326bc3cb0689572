VERSION 5.8 ;
MACRO view_case
  SIZE 1.000 BY 1.000 ;
END view_case
